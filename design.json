{
  "top": "nephrite_pe",
  "files": [
    "rtl/nephrite_pkg.sv",
    "rtl/carry_save_compressor.sv",
    "rtl/clock_gate.sv",
    "rtl/config_port.sv",
    "rtl/curve_constants.sv",
    "rtl/digit_multiplier.sv",
    "rtl/microcode_bank.sv",
    "rtl/microcode_store.sv",
    "rtl/modular_adder.sv",
    "rtl/montgomery_lane.sv",
    "rtl/nephrite_pe.sv",
    "rtl/operand_crossbar.sv",
    "rtl/operand_unpacker.sv",
    "rtl/regfile_bank.sv",
    "rtl/register_file.sv",
    "rtl/result_packer.sv",
    "rtl/sequencer.sv",
    "rtl/toggle_receiver.sv",
    "rtl/toggle_sender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nephrite_pe_tb",
    "files": [
      "tb/nephrite_pe_tb_pkg.sv",
      "tb/nephrite_pe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=config_reset",
      "+test=both_resets",
      "+test=framing",
      "+test=operand_checks",
      "+test=arithmetic",
      "+test=sequencer",
      "+test=random_programs",
      "+test=flow",
      "+test=image_entries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pairing.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nephrite_pe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fp12_mul_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "J.-L. Beuchat et al., Arithmetic Operators for Pairing-Based Cryptography"
    ]
  }
}
