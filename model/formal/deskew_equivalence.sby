[tasks]
functional
reach
test_mode_flag
test_mode_outputs

[options]
functional: mode prove
functional: depth 8
reach: mode cover
reach: depth 24
test_mode_flag: mode bmc
test_mode_flag: depth 12
test_mode_outputs: mode bmc
test_mode_outputs: depth 12

[engines]
smtbmc z3

[script]
functional: read_slang -G TEST_MODE_FREE=0 hdb_pkg.sv gating_cell.sv hdb_clock_gate.sv hdb_deskew_reference.sv hdb_deskew.sv deskew_equivalence.sv --top deskew_equivalence
reach: read_slang -G TEST_MODE_FREE=0 hdb_pkg.sv gating_cell.sv hdb_clock_gate.sv hdb_deskew_reference.sv hdb_deskew.sv deskew_equivalence.sv --top deskew_equivalence
test_mode_flag: read_slang -G TEST_MODE_FREE=1 hdb_pkg.sv gating_cell.sv hdb_clock_gate.sv hdb_deskew_reference.sv hdb_deskew.sv deskew_equivalence.sv --top deskew_equivalence
test_mode_outputs: read_slang -G TEST_MODE_FREE=1 -G STATE_CHECKS=0 hdb_pkg.sv gating_cell.sv hdb_clock_gate.sv hdb_deskew_reference.sv hdb_deskew.sv deskew_equivalence.sv --top deskew_equivalence
prep -top deskew_equivalence
flatten
formalff -declockgate

[files]
source/hdb_pkg.sv
source/gating_cell.sv
source/hdb_clock_gate.sv
source/hdb_deskew_reference.sv
source/hdb_deskew.sv
source/deskew_equivalence.sv
