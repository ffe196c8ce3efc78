# Base layers of the leakage ECO's database: each group's instance count and SHA-256 over
# its sorted name, master, origin and orientation, then the spare map. Written by
# scripts/base_digest.py.
macros 16 855e7a7b623a0770ef9d57f6b0afc639bb9dd92bc4c98110c66443b96ae0075b
cells 122090 8f0919e2ed18c3f2f91bf86122e4f91b39acd9876ac952b4197cc5e88bf65569
fill 310157 8adf4f4180385d999062e290b0c97161901c7f3f5842a3f75939412fd355267a
spares 972 c50eb714af3fcdac11e722fd4106d2f4e50c8a78fc1098758b4d17b037597060
spare_map 63 b604e5dc6253d6c511bc5fd75663e1de90660ccfdedcc59d4b60ee3a996682af
base 72a2caa70d16ed4a786632fa519209ecb312f8ac3c3e46f59c9efb6020d7a487
