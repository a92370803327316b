# Release 4.1's NaN sum on one XNOR2 spare a lane, in kva_bank_wide_eco and kva_bank_eco
# Each lane's sign register takes its old input XNOR the inverted output of the lane's NaN flag. The old
# input is low whenever the flag is set, so the gate passes it while the flag is clear and gives a set
# sign for a NaN. Each lane takes the clk island nearest its sign register.
set eco_top_layer M4
set eco_islands {}
set eco_connections {}
foreach lane {0 1 2 3} {
  set sign_register [list cell "u_update.g_lane\[$lane\].u_add.out_trunc\[31\]\$_DFF_P_"]
  set nan_register [list cell "u_update.g_lane\[$lane\].u_add.add_nan\$_DFF_P_"]
  set group lane$lane
  dict set eco_islands $group [list clk $sign_register]
  lappend eco_connections \
    [list [list spare xnor2 $group] A [list pin $sign_register D]] \
    [list [list spare xnor2 $group] B [list pin $nan_register QN]] \
    [list [list spare xnor2 $group] Y [list new eco_nan_sign_$lane]] \
    [list $sign_register D [list new eco_nan_sign_$lane]]
}
