[tasks]
functional
reach

[options]
functional: mode prove
functional: depth 8
reach: mode cover
reach: depth 24

[engines]
smtbmc z3

[script]
read_slang hdb_pkg.sv gating_cell.sv hdb_clock_gate.sv hdb_deskew_reference.sv hdb_deskew.sv number_check_equivalence.sv --top number_check_equivalence
prep -top number_check_equivalence
flatten
formalff -declockgate

[files]
source/hdb_pkg.sv
source/gating_cell.sv
source/hdb_clock_gate.sv
source/hdb_deskew_reference.sv
source/hdb_deskew.sv
source/number_check_equivalence.sv
