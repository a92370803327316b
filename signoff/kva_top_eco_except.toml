# Start cells that the release 1.1 ECO removes, and the cells that it adds to the clock tree
# Written by flow/lib/eco.tcl from the ECO'd top; the sign-off run compares it with the one built.
[frozen]
except = [
  "_23035_",
  "_24031_",
  "_24035_",
  "_24036_",
  "_24037_",
  "_24038_",
  "_24039_",
  "_24040_",
  "_24041_",
  "_24042_",
  "_24043_",
  "_24044_",
  "_24045_",
  "_24050_",
  "_24061_",
  "_24062_",
  "_24063_",
  "_24064_",
  "_24065_",
  "_24067_",
  "_24068_",
  "_24069_",
  "_24080_",
  "_24081_",
  "_24082_",
  "_24083_",
  "_24084_",
  "_24095_",
  "_24096_",
  "_24097_",
  "_24098_",
  "_24099_",
  "_24111_",
  "_24112_",
  "_24113_",
  "_24114_",
  "_24125_",
  "_24126_",
  "_24127_",
  "_24128_",
  "_24129_",
  "_24141_",
  "_24142_",
  "_24143_",
  "_24144_",
  "_24154_",
  "_24155_",
  "_24156_",
  "_24158_",
  "_24159_",
  "_24160_",
  "_24173_",
  "_24174_",
  "_24175_",
  "_24176_",
  "_24188_",
  "_24189_",
  "_24190_",
  "_24191_",
  "_24192_",
  "_24203_",
  "_24204_",
  "_24205_",
  "_24206_",
  "_24207_",
  "_24208_",
  "_24220_",
  "_24221_",
  "_24222_",
  "_24223_",
  "_24224_",
  "_24225_",
  "_24226_",
  "_24227_",
  "_24228_",
  "_24230_",
  "_24231_",
  "_24232_",
  "_24233_",
  "_24234_",
  "_24235_",
  "_24236_",
  "_24237_",
  "_24239_",
  "_24240_",
  "_24241_",
  "_24242_",
  "_24244_",
  "_24245_",
  "_24246_",
  "_24247_",
  "_24249_",
  "_24250_",
  "_24251_",
  "_24252_",
  "_24253_",
  "_24254_",
  "_24255_",
  "_24256_",
  "_24258_",
  "_24259_",
  "_24260_",
  "_24261_",
  "_24262_",
  "_24263_",
  "_24264_",
  "_24265_",
  "_24266_",
  "_24267_",
  "_24268_",
  "_24269_",
  "_24271_",
  "_24272_",
  "_24273_",
  "_24274_",
  "_24276_",
  "_24277_",
  "_24278_",
  "_24279_",
  "_24280_",
  "_24281_",
  "_24282_",
  "_24283_",
  "_24284_",
  "_24285_",
  "_24286_",
  "_24287_",
  "_24288_",
  "_24290_",
  "_24291_",
  "_24292_",
  "_24293_",
  "_24294_",
  "_24295_",
  "_24296_",
  "_24297_",
  "_24298_",
  "_24299_",
  "_24300_",
  "_24301_",
  "_24302_",
  "_24303_",
  "_24304_",
  "_24305_",
  "_24306_",
  "_24308_",
  "_24309_",
  "_24310_",
  "_24311_",
  "_24312_",
  "_24313_",
  "_24314_",
  "_24315_",
  "eco_clock_leaf",
  "rebuffer2571",
  "rebuffer2655",
  "rebuffer2657",
  "rebuffer2658",
  "rebuffer2659",
  "rebuffer2660",
  "rebuffer2720",
  "rebuffer2721",
  "rebuffer2722",
  "rebuffer2732",
  "rebuffer2924",
  "rebuffer2925",
  "rebuffer2926",
  "rebuffer3187",
  "rebuffer3188",
  "rebuffer4764",
  "rebuffer5880",
  "rebuffer5891",
  "rebuffer5892",
  "rebuffer5893",
  "rebuffer5894",
  "rebuffer5895",
  "rebuffer5896",
  "rebuffer5897",
  "rebuffer5898",
  "rebuffer5899",
  "rebuffer5900",
  "rebuffer5901",
  "rebuffer5902",
  "rebuffer5903",
  "rebuffer5904",
  "rebuffer5905",
  "rebuffer5906",
  "rebuffer5910",
  "rebuffer5911",
  "rebuffer5912",
  "rebuffer5913",
  "rebuffer5914",
  "rebuffer5915",
  "rebuffer5916",
  "rebuffer5917",
  "rebuffer5918",
  "rebuffer809",
  "u_reg_core.ingress_stalls[0]$_DFF_P_",
  "u_reg_core.ingress_stalls[10]$_DFF_P_",
  "u_reg_core.ingress_stalls[11]$_DFF_P_",
  "u_reg_core.ingress_stalls[12]$_DFF_P_",
  "u_reg_core.ingress_stalls[13]$_DFF_P_",
  "u_reg_core.ingress_stalls[14]$_DFF_P_",
  "u_reg_core.ingress_stalls[15]$_DFF_P_",
  "u_reg_core.ingress_stalls[16]$_DFF_P_",
  "u_reg_core.ingress_stalls[17]$_DFF_P_",
  "u_reg_core.ingress_stalls[18]$_DFF_P_",
  "u_reg_core.ingress_stalls[19]$_DFF_P_",
  "u_reg_core.ingress_stalls[1]$_DFF_P_",
  "u_reg_core.ingress_stalls[20]$_DFF_P_",
  "u_reg_core.ingress_stalls[21]$_DFF_P_",
  "u_reg_core.ingress_stalls[22]$_DFF_P_",
  "u_reg_core.ingress_stalls[23]$_DFF_P_",
  "u_reg_core.ingress_stalls[24]$_DFF_P_",
  "u_reg_core.ingress_stalls[25]$_DFF_P_",
  "u_reg_core.ingress_stalls[26]$_DFF_P_",
  "u_reg_core.ingress_stalls[27]$_DFF_P_",
  "u_reg_core.ingress_stalls[28]$_DFF_P_",
  "u_reg_core.ingress_stalls[29]$_DFF_P_",
  "u_reg_core.ingress_stalls[2]$_DFF_P_",
  "u_reg_core.ingress_stalls[30]$_DFF_P_",
  "u_reg_core.ingress_stalls[31]$_DFF_P_",
  "u_reg_core.ingress_stalls[3]$_DFF_P_",
  "u_reg_core.ingress_stalls[4]$_DFF_P_",
  "u_reg_core.ingress_stalls[5]$_DFF_P_",
  "u_reg_core.ingress_stalls[6]$_DFF_P_",
  "u_reg_core.ingress_stalls[7]$_DFF_P_",
  "u_reg_core.ingress_stalls[8]$_DFF_P_",
  "u_reg_core.ingress_stalls[9]$_DFF_P_",
  "u_reg_core.stall_seen$_DFF_P_",
]
