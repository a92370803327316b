# Bank ECO

# Not written yet: no stage sources this file, and it stops if sourced.
# It will hold changes made on the frozen bank database after sign-off,
# each applied to a copy of that database so that the flow still rebuilds it.
error "the bank ECO stage is not written yet"
