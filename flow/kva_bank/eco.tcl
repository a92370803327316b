# Bank ECO

# Release 1.1 changes nothing in the bank
set eco_patched 0
set eco_changed_registers {}
set eco_skew_budget 30.0
