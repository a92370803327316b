# Start cells that the release 1.1 ECO removes, and the cells that it adds to the clock tree
# Written by flow/lib/eco.tcl from the ECO'd top; the sign-off run compares it with the one built.
[frozen]
except = [
  "_23694_",
  "_23698_",
  "_23699_",
  "_23700_",
  "_23701_",
  "_23702_",
  "_23703_",
  "_23704_",
  "_23705_",
  "_23706_",
  "_23707_",
  "_23708_",
  "_23711_",
  "_23712_",
  "_23713_",
  "_23726_",
  "_23727_",
  "_23728_",
  "_23729_",
  "_23730_",
  "_23731_",
  "_23732_",
  "_23743_",
  "_23744_",
  "_23745_",
  "_23746_",
  "_23747_",
  "_23758_",
  "_23759_",
  "_23760_",
  "_23761_",
  "_23762_",
  "_23763_",
  "_23775_",
  "_23776_",
  "_23777_",
  "_23778_",
  "_23788_",
  "_23790_",
  "_23791_",
  "_23792_",
  "_23804_",
  "_23806_",
  "_23807_",
  "_23808_",
  "_23809_",
  "_23819_",
  "_23821_",
  "_23822_",
  "_23823_",
  "_23835_",
  "_23836_",
  "_23837_",
  "_23838_",
  "_23839_",
  "_23850_",
  "_23852_",
  "_23853_",
  "_23854_",
  "_23865_",
  "_23866_",
  "_23867_",
  "_23868_",
  "_23869_",
  "_23881_",
  "_23882_",
  "_23883_",
  "_23884_",
  "_23885_",
  "_23887_",
  "_23888_",
  "_23889_",
  "_23890_",
  "_23891_",
  "_23892_",
  "_23893_",
  "_23894_",
  "_23895_",
  "_23896_",
  "_23897_",
  "_23898_",
  "_23899_",
  "_23900_",
  "_23901_",
  "_23902_",
  "_23904_",
  "_23905_",
  "_23906_",
  "_23907_",
  "_23909_",
  "_23910_",
  "_23911_",
  "_23912_",
  "_23913_",
  "_23914_",
  "_23915_",
  "_23916_",
  "_23918_",
  "_23919_",
  "_23920_",
  "_23921_",
  "_23923_",
  "_23924_",
  "_23925_",
  "_23926_",
  "_23928_",
  "_23929_",
  "_23930_",
  "_23931_",
  "_23933_",
  "_23934_",
  "_23935_",
  "_23936_",
  "_23937_",
  "_23938_",
  "_23939_",
  "_23940_",
  "_23942_",
  "_23943_",
  "_23944_",
  "_23945_",
  "_23947_",
  "_23948_",
  "_23949_",
  "_23950_",
  "_23951_",
  "_23952_",
  "_23953_",
  "_23954_",
  "_23955_",
  "_23956_",
  "_23957_",
  "_23958_",
  "_23960_",
  "_23961_",
  "_23962_",
  "_23963_",
  "_23964_",
  "_23965_",
  "_23966_",
  "_23967_",
  "_23968_",
  "_23969_",
  "_23970_",
  "_23971_",
  "_23972_",
  "_23973_",
  "_23974_",
  "_23975_",
  "_31124_",
  "_31126_",
  "_31130_",
  "eco_clock_leaf",
  "load_slew6810",
  "rebuffer2601",
  "rebuffer2603",
  "rebuffer2604",
  "rebuffer2605",
  "rebuffer2606",
  "rebuffer2676",
  "rebuffer2696",
  "rebuffer2697",
  "rebuffer2698",
  "rebuffer3056",
  "rebuffer3088",
  "rebuffer3089",
  "rebuffer5854",
  "rebuffer5917",
  "rebuffer5918",
  "rebuffer5920",
  "rebuffer5921",
  "rebuffer5922",
  "rebuffer5923",
  "rebuffer5924",
  "rebuffer5925",
  "rebuffer5926",
  "rebuffer5927",
  "rebuffer5930",
  "rebuffer5931",
  "rebuffer5932",
  "rebuffer5933",
  "rebuffer5934",
  "rebuffer5935",
  "rebuffer5936",
  "rebuffer5937",
  "rebuffer5938",
  "rebuffer5939",
  "rebuffer5940",
  "rebuffer5941",
  "rebuffer5942",
  "rebuffer5943",
  "rebuffer5944",
  "rebuffer5945",
  "rebuffer6286",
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
