# Top ECO

# Release 1.1 adds INGRESS_STALLS to the register core
set eco_patched 1

# Registers that the patch changes besides its new ones
# The read data takes the counter through a new case of the read multiplexer.
set eco_changed_registers {u_reg_core.read_data*}

# Skew budget between the new clock leaf and the register core's leaves, in ps
set eco_skew_budget 30.0

# Clock buffers that the new leaf may grow to
set eco_leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
