# ============================================================================
# credit_scheduler_pins.tcl   pins of the base revision's final database
# ============================================================================

# Written by flow/scripts/write_pins.tcl from 6_final.odb (make -f eco/drop.mk drop-pins).
place_pin -pin_name arr_data[0] -layer M4 -location {182.208 106.668}
place_pin -pin_name arr_data[10] -layer M4 -location {182.208 67.212}
place_pin -pin_name arr_data[11] -layer M4 -location {182.208 67.308}
place_pin -pin_name arr_data[12] -layer M4 -location {182.208 67.404}
place_pin -pin_name arr_data[13] -layer M4 -location {182.208 67.5}
place_pin -pin_name arr_data[14] -layer M4 -location {182.208 67.596}
place_pin -pin_name arr_data[15] -layer M4 -location {182.208 67.692}
place_pin -pin_name arr_data[16] -layer M4 -location {182.208 106.572}
place_pin -pin_name arr_data[17] -layer M4 -location {182.208 106.188}
place_pin -pin_name arr_data[18] -layer M4 -location {182.208 105.708}
place_pin -pin_name arr_data[19] -layer M4 -location {182.208 105.324}
place_pin -pin_name arr_data[1] -layer M4 -location {182.208 105.228}
place_pin -pin_name arr_data[20] -layer M4 -location {182.208 67.788}
place_pin -pin_name arr_data[21] -layer M4 -location {182.208 67.884}
place_pin -pin_name arr_data[22] -layer M4 -location {182.208 67.98}
place_pin -pin_name arr_data[23] -layer M4 -location {182.208 68.076}
place_pin -pin_name arr_data[24] -layer M4 -location {182.208 106.284}
place_pin -pin_name arr_data[25] -layer M4 -location {182.208 106.092}
place_pin -pin_name arr_data[26] -layer M4 -location {182.208 105.996}
place_pin -pin_name arr_data[27] -layer M4 -location {182.208 105.804}
place_pin -pin_name arr_data[28] -layer M4 -location {182.208 101.58}
place_pin -pin_name arr_data[29] -layer M4 -location {182.208 68.172}
place_pin -pin_name arr_data[2] -layer M4 -location {182.208 105.42}
place_pin -pin_name arr_data[30] -layer M4 -location {182.208 68.268}
place_pin -pin_name arr_data[31] -layer M4 -location {182.208 68.364}
place_pin -pin_name arr_data[3] -layer M4 -location {182.208 105.516}
place_pin -pin_name arr_data[4] -layer M4 -location {182.208 105.9}
place_pin -pin_name arr_data[5] -layer M4 -location {182.208 105.612}
place_pin -pin_name arr_data[6] -layer M4 -location {182.208 106.476}
place_pin -pin_name arr_data[7] -layer M4 -location {182.208 106.38}
place_pin -pin_name arr_data[8] -layer M4 -location {182.208 68.46}
place_pin -pin_name arr_data[9] -layer M4 -location {182.208 68.556}
place_pin -pin_name arr_ready -layer M4 -location {182.208 102.252}
place_pin -pin_name arr_valid -layer M4 -location {182.208 102.156}
place_pin -pin_name core_clk -layer M5 -location {80.94 0.042}
place_pin -pin_name core_rst_n -layer M5 -location {80.844 0.042}
place_pin -pin_name grant_data[0] -layer M5 -location {118.284 121.458}
place_pin -pin_name grant_data[100] -layer M5 -location {143.724 121.458}
place_pin -pin_name grant_data[101] -layer M5 -location {143.436 121.458}
place_pin -pin_name grant_data[102] -layer M5 -location {144.012 121.458}
place_pin -pin_name grant_data[103] -layer M5 -location {144.204 121.458}
place_pin -pin_name grant_data[104] -layer M5 -location {144.108 121.458}
place_pin -pin_name grant_data[105] -layer M5 -location {143.82 121.458}
place_pin -pin_name grant_data[106] -layer M5 -location {138.156 121.458}
place_pin -pin_name grant_data[107] -layer M5 -location {117.036 121.458}
place_pin -pin_name grant_data[108] -layer M5 -location {116.556 121.458}
place_pin -pin_name grant_data[109] -layer M5 -location {107.916 121.458}
place_pin -pin_name grant_data[10] -layer M5 -location {131.628 121.458}
place_pin -pin_name grant_data[110] -layer M5 -location {114.828 121.458}
place_pin -pin_name grant_data[111] -layer M5 -location {110.124 121.458}
place_pin -pin_name grant_data[112] -layer M5 -location {116.844 121.458}
place_pin -pin_name grant_data[113] -layer M5 -location {113.58 121.458}
place_pin -pin_name grant_data[114] -layer M5 -location {108.396 121.458}
place_pin -pin_name grant_data[115] -layer M5 -location {96.3 121.458}
place_pin -pin_name grant_data[116] -layer M5 -location {95.148 121.458}
place_pin -pin_name grant_data[117] -layer M5 -location {96.684 121.458}
place_pin -pin_name grant_data[118] -layer M5 -location {94.38 121.458}
place_pin -pin_name grant_data[119] -layer M5 -location {93.804 121.458}
place_pin -pin_name grant_data[11] -layer M5 -location {129.132 121.458}
place_pin -pin_name grant_data[120] -layer M5 -location {93.228 121.458}
place_pin -pin_name grant_data[121] -layer M5 -location {94.668 121.458}
place_pin -pin_name grant_data[122] -layer M5 -location {94.092 121.458}
place_pin -pin_name grant_data[123] -layer M5 -location {94.284 121.458}
place_pin -pin_name grant_data[124] -layer M5 -location {93.612 121.458}
place_pin -pin_name grant_data[125] -layer M5 -location {93.996 121.458}
place_pin -pin_name grant_data[126] -layer M5 -location {93.132 121.458}
place_pin -pin_name grant_data[127] -layer M5 -location {93.9 121.458}
place_pin -pin_name grant_data[128] -layer M5 -location {102.924 121.458}
place_pin -pin_name grant_data[129] -layer M5 -location {103.98 121.458}
place_pin -pin_name grant_data[12] -layer M5 -location {118.572 121.458}
place_pin -pin_name grant_data[130] -layer M5 -location {140.46 121.458}
place_pin -pin_name grant_data[131] -layer M5 -location {148.236 121.458}
place_pin -pin_name grant_data[132] -layer M5 -location {147.948 121.458}
place_pin -pin_name grant_data[133] -layer M5 -location {147.18 121.458}
place_pin -pin_name grant_data[134] -layer M5 -location {147.852 121.458}
place_pin -pin_name grant_data[135] -layer M5 -location {146.508 121.458}
place_pin -pin_name grant_data[136] -layer M5 -location {147.468 121.458}
place_pin -pin_name grant_data[137] -layer M5 -location {145.068 121.458}
place_pin -pin_name grant_data[138] -layer M5 -location {147.372 121.458}
place_pin -pin_name grant_data[139] -layer M5 -location {140.748 121.458}
place_pin -pin_name grant_data[13] -layer M5 -location {110.604 121.458}
place_pin -pin_name grant_data[140] -layer M5 -location {128.364 121.458}
place_pin -pin_name grant_data[141] -layer M5 -location {120.396 121.458}
place_pin -pin_name grant_data[142] -layer M5 -location {122.604 121.458}
place_pin -pin_name grant_data[143] -layer M5 -location {119.148 121.458}
place_pin -pin_name grant_data[144] -layer M5 -location {125.772 121.458}
place_pin -pin_name grant_data[145] -layer M5 -location {123.852 121.458}
place_pin -pin_name grant_data[146] -layer M5 -location {124.14 121.458}
place_pin -pin_name grant_data[147] -layer M5 -location {117.228 121.458}
place_pin -pin_name grant_data[148] -layer M5 -location {117.516 121.458}
place_pin -pin_name grant_data[149] -layer M5 -location {117.324 121.458}
place_pin -pin_name grant_data[14] -layer M5 -location {114.732 121.458}
place_pin -pin_name grant_data[150] -layer M5 -location {101.196 121.458}
place_pin -pin_name grant_data[151] -layer M5 -location {97.068 121.458}
place_pin -pin_name grant_data[152] -layer M5 -location {96.396 121.458}
place_pin -pin_name grant_data[153] -layer M5 -location {93.708 121.458}
place_pin -pin_name grant_data[154] -layer M5 -location {96.78 121.458}
place_pin -pin_name grant_data[155] -layer M5 -location {93.516 121.458}
place_pin -pin_name grant_data[156] -layer M5 -location {93.42 121.458}
place_pin -pin_name grant_data[157] -layer M5 -location {95.052 121.458}
place_pin -pin_name grant_data[158] -layer M5 -location {97.26 121.458}
place_pin -pin_name grant_data[159] -layer M5 -location {97.356 121.458}
place_pin -pin_name grant_data[15] -layer M5 -location {112.044 121.458}
place_pin -pin_name grant_data[160] -layer M5 -location {115.212 121.458}
place_pin -pin_name grant_data[161] -layer M5 -location {131.724 121.458}
place_pin -pin_name grant_data[162] -layer M5 -location {134.028 121.458}
place_pin -pin_name grant_data[163] -layer M5 -location {134.604 121.458}
place_pin -pin_name grant_data[164] -layer M5 -location {134.796 121.458}
place_pin -pin_name grant_data[165] -layer M5 -location {132.012 121.458}
place_pin -pin_name grant_data[166] -layer M5 -location {134.412 121.458}
place_pin -pin_name grant_data[167] -layer M5 -location {135.084 121.458}
place_pin -pin_name grant_data[168] -layer M5 -location {134.988 121.458}
place_pin -pin_name grant_data[169] -layer M5 -location {134.892 121.458}
place_pin -pin_name grant_data[16] -layer M5 -location {113.964 121.458}
place_pin -pin_name grant_data[170] -layer M5 -location {132.108 121.458}
place_pin -pin_name grant_data[171] -layer M5 -location {116.652 121.458}
place_pin -pin_name grant_data[172] -layer M5 -location {115.884 121.458}
place_pin -pin_name grant_data[173] -layer M5 -location {111.468 121.458}
place_pin -pin_name grant_data[174] -layer M5 -location {116.364 121.458}
place_pin -pin_name grant_data[175] -layer M5 -location {114.252 121.458}
place_pin -pin_name grant_data[176] -layer M5 -location {115.308 121.458}
place_pin -pin_name grant_data[177] -layer M5 -location {113.676 121.458}
place_pin -pin_name grant_data[178] -layer M5 -location {109.26 121.458}
place_pin -pin_name grant_data[179] -layer M5 -location {109.644 121.458}
place_pin -pin_name grant_data[17] -layer M5 -location {113.004 121.458}
place_pin -pin_name grant_data[180] -layer M5 -location {110.028 121.458}
place_pin -pin_name grant_data[181] -layer M5 -location {111.276 121.458}
place_pin -pin_name grant_data[182] -layer M5 -location {110.7 121.458}
place_pin -pin_name grant_data[183] -layer M5 -location {110.796 121.458}
place_pin -pin_name grant_data[184] -layer M5 -location {115.116 121.458}
place_pin -pin_name grant_data[185] -layer M5 -location {110.988 121.458}
place_pin -pin_name grant_data[186] -layer M5 -location {110.892 121.458}
place_pin -pin_name grant_data[187] -layer M5 -location {115.02 121.458}
place_pin -pin_name grant_data[188] -layer M5 -location {114.54 121.458}
place_pin -pin_name grant_data[189] -layer M5 -location {111.756 121.458}
place_pin -pin_name grant_data[18] -layer M5 -location {110.316 121.458}
place_pin -pin_name grant_data[190] -layer M5 -location {112.14 121.458}
place_pin -pin_name grant_data[191] -layer M5 -location {112.524 121.458}
place_pin -pin_name grant_data[192] -layer M5 -location {120.108 121.458}
place_pin -pin_name grant_data[193] -layer M5 -location {121.164 121.458}
place_pin -pin_name grant_data[194] -layer M5 -location {130.572 121.458}
place_pin -pin_name grant_data[195] -layer M5 -location {125.58 121.458}
place_pin -pin_name grant_data[196] -layer M5 -location {128.172 121.458}
place_pin -pin_name grant_data[197] -layer M5 -location {122.028 121.458}
place_pin -pin_name grant_data[198] -layer M5 -location {123.564 121.458}
place_pin -pin_name grant_data[199] -layer M5 -location {130.38 121.458}
place_pin -pin_name grant_data[19] -layer M5 -location {111.18 121.458}
place_pin -pin_name grant_data[1] -layer M5 -location {118.092 121.458}
place_pin -pin_name grant_data[200] -layer M5 -location {129.708 121.458}
place_pin -pin_name grant_data[201] -layer M5 -location {129.996 121.458}
place_pin -pin_name grant_data[202] -layer M5 -location {121.356 121.458}
place_pin -pin_name grant_data[203] -layer M5 -location {120.012 121.458}
place_pin -pin_name grant_data[204] -layer M5 -location {120.3 121.458}
place_pin -pin_name grant_data[205] -layer M5 -location {122.7 121.458}
place_pin -pin_name grant_data[206] -layer M5 -location {124.044 121.458}
place_pin -pin_name grant_data[207] -layer M5 -location {122.508 121.458}
place_pin -pin_name grant_data[208] -layer M5 -location {124.428 121.458}
place_pin -pin_name grant_data[209] -layer M5 -location {123.756 121.458}
place_pin -pin_name grant_data[20] -layer M5 -location {111.564 121.458}
place_pin -pin_name grant_data[210] -layer M5 -location {122.316 121.458}
place_pin -pin_name grant_data[211] -layer M5 -location {102.444 121.458}
place_pin -pin_name grant_data[212] -layer M5 -location {102.732 121.458}
place_pin -pin_name grant_data[213] -layer M5 -location {97.164 121.458}
place_pin -pin_name grant_data[214] -layer M5 -location {96.108 121.458}
place_pin -pin_name grant_data[215] -layer M5 -location {96.972 121.458}
place_pin -pin_name grant_data[216] -layer M5 -location {95.916 121.458}
place_pin -pin_name grant_data[217] -layer M5 -location {95.82 121.458}
place_pin -pin_name grant_data[218] -layer M5 -location {96.588 121.458}
place_pin -pin_name grant_data[219] -layer M5 -location {96.492 121.458}
place_pin -pin_name grant_data[21] -layer M5 -location {111.084 121.458}
place_pin -pin_name grant_data[220] -layer M5 -location {96.876 121.458}
place_pin -pin_name grant_data[221] -layer M5 -location {95.34 121.458}
place_pin -pin_name grant_data[222] -layer M5 -location {96.204 121.458}
place_pin -pin_name grant_data[223] -layer M5 -location {96.012 121.458}
place_pin -pin_name grant_data[224] -layer M5 -location {140.94 121.458}
place_pin -pin_name grant_data[225] -layer M5 -location {140.844 121.458}
place_pin -pin_name grant_data[226] -layer M5 -location {142.572 121.458}
place_pin -pin_name grant_data[227] -layer M5 -location {143.052 121.458}
place_pin -pin_name grant_data[228] -layer M5 -location {144.492 121.458}
place_pin -pin_name grant_data[229] -layer M5 -location {144.396 121.458}
place_pin -pin_name grant_data[22] -layer M5 -location {111.852 121.458}
place_pin -pin_name grant_data[230] -layer M5 -location {144.3 121.458}
place_pin -pin_name grant_data[231] -layer M5 -location {142.956 121.458}
place_pin -pin_name grant_data[232] -layer M5 -location {142.668 121.458}
place_pin -pin_name grant_data[233] -layer M5 -location {142.764 121.458}
place_pin -pin_name grant_data[234] -layer M5 -location {141.804 121.458}
place_pin -pin_name grant_data[235] -layer M5 -location {125.964 121.458}
place_pin -pin_name grant_data[236] -layer M5 -location {126.156 121.458}
place_pin -pin_name grant_data[237] -layer M5 -location {123.468 121.458}
place_pin -pin_name grant_data[238] -layer M5 -location {122.988 121.458}
place_pin -pin_name grant_data[239] -layer M5 -location {119.916 121.458}
place_pin -pin_name grant_data[23] -layer M5 -location {112.812 121.458}
place_pin -pin_name grant_data[240] -layer M5 -location {123.948 121.458}
place_pin -pin_name grant_data[241] -layer M5 -location {121.26 121.458}
place_pin -pin_name grant_data[242] -layer M5 -location {123.18 121.458}
place_pin -pin_name grant_data[243] -layer M5 -location {93.324 121.458}
place_pin -pin_name grant_data[244] -layer M5 -location {94.188 121.458}
place_pin -pin_name grant_data[245] -layer M5 -location {94.764 121.458}
place_pin -pin_name grant_data[246] -layer M5 -location {95.532 121.458}
place_pin -pin_name grant_data[247] -layer M5 -location {95.628 121.458}
place_pin -pin_name grant_data[248] -layer M5 -location {95.244 121.458}
place_pin -pin_name grant_data[249] -layer M5 -location {95.724 121.458}
place_pin -pin_name grant_data[24] -layer M5 -location {110.508 121.458}
place_pin -pin_name grant_data[250] -layer M5 -location {95.436 121.458}
place_pin -pin_name grant_data[251] -layer M5 -location {94.86 121.458}
place_pin -pin_name grant_data[252] -layer M5 -location {94.476 121.458}
place_pin -pin_name grant_data[253] -layer M5 -location {94.956 121.458}
place_pin -pin_name grant_data[254] -layer M5 -location {94.572 121.458}
place_pin -pin_name grant_data[255] -layer M5 -location {98.892 121.458}
place_pin -pin_name grant_data[25] -layer M5 -location {111.66 121.458}
place_pin -pin_name grant_data[26] -layer M5 -location {111.372 121.458}
place_pin -pin_name grant_data[27] -layer M5 -location {112.332 121.458}
place_pin -pin_name grant_data[28] -layer M5 -location {110.412 121.458}
place_pin -pin_name grant_data[29] -layer M5 -location {112.428 121.458}
place_pin -pin_name grant_data[2] -layer M5 -location {131.34 121.458}
place_pin -pin_name grant_data[30] -layer M5 -location {113.196 121.458}
place_pin -pin_name grant_data[31] -layer M5 -location {112.62 121.458}
place_pin -pin_name grant_data[32] -layer M5 -location {108.588 121.458}
place_pin -pin_name grant_data[33] -layer M5 -location {108.3 121.458}
place_pin -pin_name grant_data[34] -layer M5 -location {142.86 121.458}
place_pin -pin_name grant_data[35] -layer M5 -location {147.276 121.458}
place_pin -pin_name grant_data[36] -layer M5 -location {148.044 121.458}
place_pin -pin_name grant_data[37] -layer M5 -location {148.14 121.458}
place_pin -pin_name grant_data[38] -layer M5 -location {147.756 121.458}
place_pin -pin_name grant_data[39] -layer M5 -location {148.332 121.458}
place_pin -pin_name grant_data[3] -layer M5 -location {131.916 121.458}
place_pin -pin_name grant_data[40] -layer M5 -location {147.66 121.458}
place_pin -pin_name grant_data[41] -layer M5 -location {147.564 121.458}
place_pin -pin_name grant_data[42] -layer M5 -location {146.7 121.458}
place_pin -pin_name grant_data[43] -layer M5 -location {143.148 121.458}
place_pin -pin_name grant_data[44] -layer M5 -location {127.788 121.458}
place_pin -pin_name grant_data[45] -layer M5 -location {113.1 121.458}
place_pin -pin_name grant_data[46] -layer M5 -location {111.948 121.458}
place_pin -pin_name grant_data[47] -layer M5 -location {114.924 121.458}
place_pin -pin_name grant_data[48] -layer M5 -location {117.708 121.458}
place_pin -pin_name grant_data[49] -layer M5 -location {116.268 121.458}
place_pin -pin_name grant_data[4] -layer M5 -location {132.876 121.458}
place_pin -pin_name grant_data[50] -layer M5 -location {117.132 121.458}
place_pin -pin_name grant_data[51] -layer M5 -location {109.836 121.458}
place_pin -pin_name grant_data[52] -layer M5 -location {109.932 121.458}
place_pin -pin_name grant_data[53] -layer M5 -location {110.22 121.458}
place_pin -pin_name grant_data[54] -layer M5 -location {107.532 121.458}
place_pin -pin_name grant_data[55] -layer M5 -location {104.844 121.458}
place_pin -pin_name grant_data[56] -layer M5 -location {104.46 121.458}
place_pin -pin_name grant_data[57] -layer M5 -location {106.092 121.458}
place_pin -pin_name grant_data[58] -layer M5 -location {104.94 121.458}
place_pin -pin_name grant_data[59] -layer M5 -location {104.556 121.458}
place_pin -pin_name grant_data[5] -layer M5 -location {132.396 121.458}
place_pin -pin_name grant_data[60] -layer M5 -location {106.86 121.458}
place_pin -pin_name grant_data[61] -layer M5 -location {104.652 121.458}
place_pin -pin_name grant_data[62] -layer M5 -location {103.884 121.458}
place_pin -pin_name grant_data[63] -layer M5 -location {106.668 121.458}
place_pin -pin_name grant_data[64] -layer M5 -location {127.212 121.458}
place_pin -pin_name grant_data[65] -layer M5 -location {128.844 121.458}
place_pin -pin_name grant_data[66] -layer M5 -location {132.972 121.458}
place_pin -pin_name grant_data[67] -layer M5 -location {130.476 121.458}
place_pin -pin_name grant_data[68] -layer M5 -location {133.068 121.458}
place_pin -pin_name grant_data[69] -layer M5 -location {133.164 121.458}
place_pin -pin_name grant_data[6] -layer M5 -location {132.3 121.458}
place_pin -pin_name grant_data[70] -layer M5 -location {132.78 121.458}
place_pin -pin_name grant_data[71] -layer M5 -location {132.588 121.458}
place_pin -pin_name grant_data[72] -layer M5 -location {132.684 121.458}
place_pin -pin_name grant_data[73] -layer M5 -location {132.492 121.458}
place_pin -pin_name grant_data[74] -layer M5 -location {128.268 121.458}
place_pin -pin_name grant_data[75] -layer M5 -location {125.292 121.458}
place_pin -pin_name grant_data[76] -layer M5 -location {126.924 121.458}
place_pin -pin_name grant_data[77] -layer M5 -location {125.1 121.458}
place_pin -pin_name grant_data[78] -layer M5 -location {125.484 121.458}
place_pin -pin_name grant_data[79] -layer M5 -location {123.66 121.458}
place_pin -pin_name grant_data[7] -layer M5 -location {132.204 121.458}
place_pin -pin_name grant_data[80] -layer M5 -location {126.828 121.458}
place_pin -pin_name grant_data[81] -layer M5 -location {127.116 121.458}
place_pin -pin_name grant_data[82] -layer M5 -location {125.196 121.458}
place_pin -pin_name grant_data[83] -layer M5 -location {97.548 121.458}
place_pin -pin_name grant_data[84] -layer M5 -location {97.644 121.458}
place_pin -pin_name grant_data[85] -layer M5 -location {97.74 121.458}
place_pin -pin_name grant_data[86] -layer M5 -location {97.836 121.458}
place_pin -pin_name grant_data[87] -layer M5 -location {97.452 121.458}
place_pin -pin_name grant_data[88] -layer M5 -location {97.932 121.458}
place_pin -pin_name grant_data[89] -layer M5 -location {98.028 121.458}
place_pin -pin_name grant_data[8] -layer M5 -location {131.148 121.458}
place_pin -pin_name grant_data[90] -layer M5 -location {98.124 121.458}
place_pin -pin_name grant_data[91] -layer M5 -location {98.22 121.458}
place_pin -pin_name grant_data[92] -layer M5 -location {98.316 121.458}
place_pin -pin_name grant_data[93] -layer M5 -location {98.412 121.458}
place_pin -pin_name grant_data[94] -layer M5 -location {98.508 121.458}
place_pin -pin_name grant_data[95] -layer M5 -location {98.604 121.458}
place_pin -pin_name grant_data[96] -layer M5 -location {134.7 121.458}
place_pin -pin_name grant_data[97] -layer M5 -location {141.132 121.458}
place_pin -pin_name grant_data[98] -layer M5 -location {140.652 121.458}
place_pin -pin_name grant_data[99] -layer M5 -location {143.916 121.458}
place_pin -pin_name grant_data[9] -layer M5 -location {131.82 121.458}
place_pin -pin_name grant_ready -layer M5 -location {98.7 121.458}
place_pin -pin_name grant_valid -layer M5 -location {98.796 121.458}
place_pin -pin_name pause[0] -layer M4 -location {182.208 82.956}
place_pin -pin_name pause[10] -layer M4 -location {182.208 67.02}
place_pin -pin_name pause[11] -layer M4 -location {182.208 83.724}
place_pin -pin_name pause[12] -layer M4 -location {182.208 81.612}
place_pin -pin_name pause[13] -layer M4 -location {182.208 83.628}
place_pin -pin_name pause[14] -layer M4 -location {182.208 83.532}
place_pin -pin_name pause[15] -layer M4 -location {182.208 73.548}
place_pin -pin_name pause[1] -layer M4 -location {182.208 83.244}
place_pin -pin_name pause[2] -layer M4 -location {182.208 83.148}
place_pin -pin_name pause[3] -layer M4 -location {182.208 83.34}
place_pin -pin_name pause[4] -layer M4 -location {182.208 81.9}
place_pin -pin_name pause[5] -layer M4 -location {182.208 83.436}
place_pin -pin_name pause[6] -layer M4 -location {182.208 83.052}
place_pin -pin_name pause[7] -layer M4 -location {182.208 66.828}
place_pin -pin_name pause[8] -layer M4 -location {182.208 66.924}
place_pin -pin_name pause[9] -layer M4 -location {182.208 67.116}
place_pin -pin_name ref_clk -layer M5 -location {79.692 0.042}
place_pin -pin_name ref_rst_n -layer M5 -location {80.556 0.042}
place_pin -pin_name req_data[0] -layer M5 -location {72.492 121.458}
place_pin -pin_name req_data[10] -layer M5 -location {61.548 121.458}
place_pin -pin_name req_data[11] -layer M5 -location {53.004 121.458}
place_pin -pin_name req_data[12] -layer M5 -location {52.812 121.458}
place_pin -pin_name req_data[13] -layer M5 -location {53.964 121.458}
place_pin -pin_name req_data[14] -layer M5 -location {57.9 121.458}
place_pin -pin_name req_data[15] -layer M5 -location {56.94 121.458}
place_pin -pin_name req_data[16] -layer M5 -location {61.836 121.458}
place_pin -pin_name req_data[17] -layer M5 -location {59.724 121.458}
place_pin -pin_name req_data[18] -layer M5 -location {60.012 121.458}
place_pin -pin_name req_data[19] -layer M5 -location {61.644 121.458}
place_pin -pin_name req_data[1] -layer M5 -location {69.612 121.458}
place_pin -pin_name req_data[20] -layer M5 -location {89.1 121.458}
place_pin -pin_name req_data[21] -layer M5 -location {89.004 121.458}
place_pin -pin_name req_data[22] -layer M5 -location {88.908 121.458}
place_pin -pin_name req_data[23] -layer M5 -location {88.812 121.458}
place_pin -pin_name req_data[24] -layer M5 -location {64.716 121.458}
place_pin -pin_name req_data[25] -layer M5 -location {65.772 121.458}
place_pin -pin_name req_data[26] -layer M5 -location {66.444 121.458}
place_pin -pin_name req_data[27] -layer M5 -location {66.156 121.458}
place_pin -pin_name req_data[28] -layer M5 -location {65.964 121.458}
place_pin -pin_name req_data[29] -layer M5 -location {88.716 121.458}
place_pin -pin_name req_data[2] -layer M5 -location {71.628 121.458}
place_pin -pin_name req_data[30] -layer M5 -location {88.62 121.458}
place_pin -pin_name req_data[31] -layer M5 -location {88.524 121.458}
place_pin -pin_name req_data[32] -layer M5 -location {66.06 121.458}
place_pin -pin_name req_data[33] -layer M5 -location {65.388 121.458}
place_pin -pin_name req_data[34] -layer M5 -location {64.524 121.458}
place_pin -pin_name req_data[35] -layer M5 -location {64.428 121.458}
place_pin -pin_name req_data[36] -layer M5 -location {62.796 121.458}
place_pin -pin_name req_data[37] -layer M5 -location {61.356 121.458}
place_pin -pin_name req_data[38] -layer M5 -location {52.908 121.458}
place_pin -pin_name req_data[39] -layer M5 -location {45.228 121.458}
place_pin -pin_name req_data[3] -layer M5 -location {70.668 121.458}
place_pin -pin_name req_data[40] -layer M5 -location {45.42 121.458}
place_pin -pin_name req_data[41] -layer M5 -location {46.092 121.458}
place_pin -pin_name req_data[42] -layer M5 -location {45.132 121.458}
place_pin -pin_name req_data[43] -layer M5 -location {45.324 121.458}
place_pin -pin_name req_data[44] -layer M5 -location {49.356 121.458}
place_pin -pin_name req_data[45] -layer M5 -location {49.74 121.458}
place_pin -pin_name req_data[46] -layer M5 -location {51.276 121.458}
place_pin -pin_name req_data[47] -layer M5 -location {51.948 121.458}
place_pin -pin_name req_data[48] -layer M5 -location {88.428 121.458}
place_pin -pin_name req_data[49] -layer M5 -location {88.332 121.458}
place_pin -pin_name req_data[4] -layer M5 -location {70.092 121.458}
place_pin -pin_name req_data[50] -layer M5 -location {88.236 121.458}
place_pin -pin_name req_data[51] -layer M5 -location {88.14 121.458}
place_pin -pin_name req_data[52] -layer M5 -location {88.044 121.458}
place_pin -pin_name req_data[53] -layer M5 -location {87.948 121.458}
place_pin -pin_name req_data[54] -layer M5 -location {87.852 121.458}
place_pin -pin_name req_data[55] -layer M5 -location {87.756 121.458}
place_pin -pin_name req_data[56] -layer M5 -location {87.66 121.458}
place_pin -pin_name req_data[57] -layer M5 -location {87.564 121.458}
place_pin -pin_name req_data[58] -layer M5 -location {87.468 121.458}
place_pin -pin_name req_data[59] -layer M5 -location {87.372 121.458}
place_pin -pin_name req_data[5] -layer M5 -location {71.724 121.458}
place_pin -pin_name req_data[60] -layer M5 -location {87.276 121.458}
place_pin -pin_name req_data[61] -layer M5 -location {87.18 121.458}
place_pin -pin_name req_data[62] -layer M5 -location {53.388 121.458}
place_pin -pin_name req_data[63] -layer M5 -location {52.62 121.458}
place_pin -pin_name req_data[6] -layer M5 -location {71.436 121.458}
place_pin -pin_name req_data[7] -layer M5 -location {70.86 121.458}
place_pin -pin_name req_data[8] -layer M5 -location {62.7 121.458}
place_pin -pin_name req_data[9] -layer M5 -location {60.204 121.458}
place_pin -pin_name req_ready -layer M5 -location {55.596 121.458}
place_pin -pin_name req_valid -layer M5 -location {54.156 121.458}
place_pin -pin_name scan_en -layer M5 -location {81.036 0.042}
place_pin -pin_name scan_in[0] -layer M5 -location {80.268 0.042}
place_pin -pin_name scan_in[10] -layer M5 -location {101.772 0.042}
place_pin -pin_name scan_in[11] -layer M5 -location {103.116 0.042}
place_pin -pin_name scan_in[12] -layer M5 -location {103.02 0.042}
place_pin -pin_name scan_in[13] -layer M5 -location {102.924 0.042}
place_pin -pin_name scan_in[14] -layer M5 -location {102.732 0.042}
place_pin -pin_name scan_in[15] -layer M5 -location {102.636 0.042}
place_pin -pin_name scan_in[16] -layer M5 -location {79.596 0.042}
place_pin -pin_name scan_in[1] -layer M5 -location {80.172 0.042}
place_pin -pin_name scan_in[2] -layer M5 -location {79.308 0.042}
place_pin -pin_name scan_in[3] -layer M5 -location {79.884 0.042}
place_pin -pin_name scan_in[4] -layer M5 -location {80.748 0.042}
place_pin -pin_name scan_in[5] -layer M5 -location {80.652 0.042}
place_pin -pin_name scan_in[6] -layer M5 -location {79.404 0.042}
place_pin -pin_name scan_in[7] -layer M5 -location {89.292 0.042}
place_pin -pin_name scan_in[8] -layer M5 -location {98.412 0.042}
place_pin -pin_name scan_in[9] -layer M5 -location {102.54 0.042}
place_pin -pin_name scan_out[0] -layer M5 -location {80.364 0.042}
place_pin -pin_name scan_out[10] -layer M5 -location {102.444 0.042}
place_pin -pin_name scan_out[11] -layer M5 -location {102.348 0.042}
place_pin -pin_name scan_out[12] -layer M5 -location {102.252 0.042}
place_pin -pin_name scan_out[13] -layer M5 -location {102.156 0.042}
place_pin -pin_name scan_out[14] -layer M5 -location {102.06 0.042}
place_pin -pin_name scan_out[15] -layer M5 -location {101.964 0.042}
place_pin -pin_name scan_out[16] -layer M5 -location {79.212 0.042}
place_pin -pin_name scan_out[1] -layer M5 -location {80.076 0.042}
place_pin -pin_name scan_out[2] -layer M5 -location {79.788 0.042}
place_pin -pin_name scan_out[3] -layer M5 -location {80.46 0.042}
place_pin -pin_name scan_out[4] -layer M5 -location {79.5 0.042}
place_pin -pin_name scan_out[5] -layer M5 -location {79.98 0.042}
place_pin -pin_name scan_out[6] -layer M5 -location {86.028 0.042}
place_pin -pin_name scan_out[7] -layer M5 -location {93.132 0.042}
place_pin -pin_name scan_out[8] -layer M5 -location {102.828 0.042}
place_pin -pin_name scan_out[9] -layer M5 -location {101.868 0.042}
place_pin -pin_name test_mode -layer M5 -location {81.132 0.042}
