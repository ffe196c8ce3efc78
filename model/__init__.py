"""Nephrite-PE reference model"""
