# Tool-specific rules: simulation, synthesis, equivalence and layout runs
-include tools/sim_tile.mk
-include tools/sim_top.mk
-include tools/synth.mk
-include tools/layout.mk
-include tools/scan_shift.mk
-include tools/xcheck.mk
-include tools/equiv_top.mk
-include tools/sim_crossing.mk
