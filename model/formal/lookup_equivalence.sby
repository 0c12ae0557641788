[tasks]
functional
reach

[options]
functional: mode prove
functional: depth 8
reach: mode cover
reach: depth 16

[engines]
smtbmc z3

[script]
read_slang hdb_pkg.sv hdb_lookup_port_reference.sv hdb_lookup_port.sv lookup_equivalence.sv --top lookup_equivalence
prep -top lookup_equivalence
flatten

[files]
source/hdb_pkg.sv
source/hdb_lookup_port_reference.sv
source/hdb_lookup_port.sv
source/lookup_equivalence.sv
