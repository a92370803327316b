# Top ECO

# Not written yet: no stage sources this file, and it stops if sourced.
# It will hold changes made on the frozen top database after sign-off,
# each applied to a copy of that database so that the flow still rebuilds it.
error "the top ECO stage is not written yet"
