[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top selector rtl/pinyon_pkg.sv rtl/oldest_select.sv rtl/lowest_one.sv rtl/selector.sv mutant90_props.sv
prep -top selector

[files]
rtl/pinyon_pkg.sv rtl/pinyon_pkg.sv
rtl/oldest_select.sv rtl/oldest_select.sv
rtl/lowest_one.sv rtl/lowest_one.sv
rtl/selector.sv rtl/selector.sv
mutant90_props.sv tests/mutants/mutant90_props.sv
