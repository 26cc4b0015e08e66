tests/cases/xcheck_bad/fusion_blender.sv
