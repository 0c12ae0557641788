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
read_slang hdb_pkg.sv gating_cell.sv hdb_clock_gate.sv hdb_deskew_reference.sv hdb_deskew.sv arrival_equivalence.sv --top arrival_equivalence
prep -top arrival_equivalence
flatten
formalff -declockgate

[files]
source/hdb_pkg.sv
source/gating_cell.sv
source/hdb_clock_gate.sv
source/hdb_deskew_reference.sv
source/hdb_deskew.sv
source/arrival_equivalence.sv
