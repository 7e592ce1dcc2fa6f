VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exu_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237600 118800 ) ;
COMPONENTS 2 ;
    - g_lane\[0\].u_lane exu_lane + FIXED ( 1296 15120 ) N + HALO 1000 1000 1000 1000 ;
    - g_lane\[1\].u_lane exu_lane + FIXED ( 119664 15120 ) N + HALO 1000 1000 1000 1000 ;
END COMPONENTS
PINS 256 ;
    - lsu_ld_data[0] + NET lsu_ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 69248 34 ) N ;
    - lsu_ld_data[100] + NET lsu_ld_data[100] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 180096 34 ) N ;
    - lsu_ld_data[101] + NET lsu_ld_data[101] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 179968 34 ) N ;
    - lsu_ld_data[102] + NET lsu_ld_data[102] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 215184 42 ) N ;
    - lsu_ld_data[103] + NET lsu_ld_data[103] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 232000 34 ) N ;
    - lsu_ld_data[104] + NET lsu_ld_data[104] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 215568 42 ) N ;
    - lsu_ld_data[105] + NET lsu_ld_data[105] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 220128 42 ) N ;
    - lsu_ld_data[106] + NET lsu_ld_data[106] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 211440 42 ) N ;
    - lsu_ld_data[107] + NET lsu_ld_data[107] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 229008 42 ) N ;
    - lsu_ld_data[108] + NET lsu_ld_data[108] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 176384 34 ) N ;
    - lsu_ld_data[109] + NET lsu_ld_data[109] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 203008 34 ) N ;
    - lsu_ld_data[10] + NET lsu_ld_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 81600 34 ) N ;
    - lsu_ld_data[110] + NET lsu_ld_data[110] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 232176 42 ) N ;
    - lsu_ld_data[111] + NET lsu_ld_data[111] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 230928 42 ) N ;
    - lsu_ld_data[112] + NET lsu_ld_data[112] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 178176 42 ) N ;
    - lsu_ld_data[113] + NET lsu_ld_data[113] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 222384 42 ) N ;
    - lsu_ld_data[114] + NET lsu_ld_data[114] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 196416 42 ) N ;
    - lsu_ld_data[115] + NET lsu_ld_data[115] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 230160 42 ) N ;
    - lsu_ld_data[116] + NET lsu_ld_data[116] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 223440 42 ) N ;
    - lsu_ld_data[117] + NET lsu_ld_data[117] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 199744 34 ) N ;
    - lsu_ld_data[118] + NET lsu_ld_data[118] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 175616 34 ) N ;
    - lsu_ld_data[119] + NET lsu_ld_data[119] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 218880 34 ) N ;
    - lsu_ld_data[11] + NET lsu_ld_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88752 42 ) N ;
    - lsu_ld_data[120] + NET lsu_ld_data[120] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 232064 34 ) N ;
    - lsu_ld_data[121] + NET lsu_ld_data[121] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 213120 42 ) N ;
    - lsu_ld_data[122] + NET lsu_ld_data[122] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 181440 42 ) N ;
    - lsu_ld_data[123] + NET lsu_ld_data[123] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 184832 34 ) N ;
    - lsu_ld_data[124] + NET lsu_ld_data[124] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 217792 34 ) N ;
    - lsu_ld_data[125] + NET lsu_ld_data[125] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 230976 34 ) N ;
    - lsu_ld_data[126] + NET lsu_ld_data[126] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 216240 42 ) N ;
    - lsu_ld_data[127] + NET lsu_ld_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 193056 42 ) N ;
    - lsu_ld_data[12] + NET lsu_ld_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 62464 34 ) N ;
    - lsu_ld_data[13] + NET lsu_ld_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64080 42 ) N ;
    - lsu_ld_data[14] + NET lsu_ld_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 83968 34 ) N ;
    - lsu_ld_data[15] + NET lsu_ld_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86400 42 ) N ;
    - lsu_ld_data[16] + NET lsu_ld_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91392 42 ) N ;
    - lsu_ld_data[17] + NET lsu_ld_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97632 42 ) N ;
    - lsu_ld_data[18] + NET lsu_ld_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66384 42 ) N ;
    - lsu_ld_data[19] + NET lsu_ld_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 63232 34 ) N ;
    - lsu_ld_data[1] + NET lsu_ld_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72912 42 ) N ;
    - lsu_ld_data[20] + NET lsu_ld_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79776 42 ) N ;
    - lsu_ld_data[21] + NET lsu_ld_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 72448 34 ) N ;
    - lsu_ld_data[22] + NET lsu_ld_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 75840 34 ) N ;
    - lsu_ld_data[23] + NET lsu_ld_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99168 42 ) N ;
    - lsu_ld_data[24] + NET lsu_ld_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61872 42 ) N ;
    - lsu_ld_data[25] + NET lsu_ld_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86832 42 ) N ;
    - lsu_ld_data[26] + NET lsu_ld_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89328 42 ) N ;
    - lsu_ld_data[27] + NET lsu_ld_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95232 42 ) N ;
    - lsu_ld_data[28] + NET lsu_ld_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 91328 34 ) N ;
    - lsu_ld_data[29] + NET lsu_ld_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 92208 42 ) N ;
    - lsu_ld_data[2] + NET lsu_ld_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83952 42 ) N ;
    - lsu_ld_data[30] + NET lsu_ld_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 82432 34 ) N ;
    - lsu_ld_data[31] + NET lsu_ld_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 95232 34 ) N ;
    - lsu_ld_data[32] + NET lsu_ld_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117376 34 ) N ;
    - lsu_ld_data[33] + NET lsu_ld_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117360 42 ) N ;
    - lsu_ld_data[34] + NET lsu_ld_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117312 34 ) N ;
    - lsu_ld_data[35] + NET lsu_ld_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117312 42 ) N ;
    - lsu_ld_data[36] + NET lsu_ld_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117264 42 ) N ;
    - lsu_ld_data[37] + NET lsu_ld_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117248 34 ) N ;
    - lsu_ld_data[38] + NET lsu_ld_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117216 42 ) N ;
    - lsu_ld_data[39] + NET lsu_ld_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117184 34 ) N ;
    - lsu_ld_data[3] + NET lsu_ld_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61968 42 ) N ;
    - lsu_ld_data[40] + NET lsu_ld_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117168 42 ) N ;
    - lsu_ld_data[41] + NET lsu_ld_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117120 34 ) N ;
    - lsu_ld_data[42] + NET lsu_ld_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117120 42 ) N ;
    - lsu_ld_data[43] + NET lsu_ld_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117072 42 ) N ;
    - lsu_ld_data[44] + NET lsu_ld_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117056 34 ) N ;
    - lsu_ld_data[45] + NET lsu_ld_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117024 42 ) N ;
    - lsu_ld_data[46] + NET lsu_ld_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116992 34 ) N ;
    - lsu_ld_data[47] + NET lsu_ld_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116976 42 ) N ;
    - lsu_ld_data[48] + NET lsu_ld_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116928 34 ) N ;
    - lsu_ld_data[49] + NET lsu_ld_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116928 42 ) N ;
    - lsu_ld_data[4] + NET lsu_ld_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70560 42 ) N ;
    - lsu_ld_data[50] + NET lsu_ld_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116880 42 ) N ;
    - lsu_ld_data[51] + NET lsu_ld_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116864 34 ) N ;
    - lsu_ld_data[52] + NET lsu_ld_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116832 42 ) N ;
    - lsu_ld_data[53] + NET lsu_ld_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116800 34 ) N ;
    - lsu_ld_data[54] + NET lsu_ld_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116784 42 ) N ;
    - lsu_ld_data[55] + NET lsu_ld_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116736 34 ) N ;
    - lsu_ld_data[56] + NET lsu_ld_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116736 42 ) N ;
    - lsu_ld_data[57] + NET lsu_ld_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116688 42 ) N ;
    - lsu_ld_data[58] + NET lsu_ld_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116672 34 ) N ;
    - lsu_ld_data[59] + NET lsu_ld_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116640 42 ) N ;
    - lsu_ld_data[5] + NET lsu_ld_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77952 42 ) N ;
    - lsu_ld_data[60] + NET lsu_ld_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116608 34 ) N ;
    - lsu_ld_data[61] + NET lsu_ld_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116592 42 ) N ;
    - lsu_ld_data[62] + NET lsu_ld_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116544 34 ) N ;
    - lsu_ld_data[63] + NET lsu_ld_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116544 42 ) N ;
    - lsu_ld_data[64] + NET lsu_ld_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119664 42 ) N ;
    - lsu_ld_data[65] + NET lsu_ld_data[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 119680 34 ) N ;
    - lsu_ld_data[66] + NET lsu_ld_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119712 42 ) N ;
    - lsu_ld_data[67] + NET lsu_ld_data[67] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 119744 34 ) N ;
    - lsu_ld_data[68] + NET lsu_ld_data[68] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119760 42 ) N ;
    - lsu_ld_data[69] + NET lsu_ld_data[69] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119808 42 ) N ;
    - lsu_ld_data[6] + NET lsu_ld_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78960 42 ) N ;
    - lsu_ld_data[70] + NET lsu_ld_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 119808 34 ) N ;
    - lsu_ld_data[71] + NET lsu_ld_data[71] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119856 42 ) N ;
    - lsu_ld_data[72] + NET lsu_ld_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 119872 34 ) N ;
    - lsu_ld_data[73] + NET lsu_ld_data[73] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119904 42 ) N ;
    - lsu_ld_data[74] + NET lsu_ld_data[74] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 119936 34 ) N ;
    - lsu_ld_data[75] + NET lsu_ld_data[75] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 119952 42 ) N ;
    - lsu_ld_data[76] + NET lsu_ld_data[76] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 42 ) N ;
    - lsu_ld_data[77] + NET lsu_ld_data[77] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120000 34 ) N ;
    - lsu_ld_data[78] + NET lsu_ld_data[78] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120048 42 ) N ;
    - lsu_ld_data[79] + NET lsu_ld_data[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120064 34 ) N ;
    - lsu_ld_data[7] + NET lsu_ld_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 97216 34 ) N ;
    - lsu_ld_data[80] + NET lsu_ld_data[80] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120096 42 ) N ;
    - lsu_ld_data[81] + NET lsu_ld_data[81] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120128 34 ) N ;
    - lsu_ld_data[82] + NET lsu_ld_data[82] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120144 42 ) N ;
    - lsu_ld_data[83] + NET lsu_ld_data[83] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120192 42 ) N ;
    - lsu_ld_data[84] + NET lsu_ld_data[84] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120192 34 ) N ;
    - lsu_ld_data[85] + NET lsu_ld_data[85] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120240 42 ) N ;
    - lsu_ld_data[86] + NET lsu_ld_data[86] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120256 34 ) N ;
    - lsu_ld_data[87] + NET lsu_ld_data[87] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120288 42 ) N ;
    - lsu_ld_data[88] + NET lsu_ld_data[88] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120320 34 ) N ;
    - lsu_ld_data[89] + NET lsu_ld_data[89] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120336 42 ) N ;
    - lsu_ld_data[8] + NET lsu_ld_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75504 42 ) N ;
    - lsu_ld_data[90] + NET lsu_ld_data[90] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120384 42 ) N ;
    - lsu_ld_data[91] + NET lsu_ld_data[91] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120384 34 ) N ;
    - lsu_ld_data[92] + NET lsu_ld_data[92] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 122880 34 ) N ;
    - lsu_ld_data[93] + NET lsu_ld_data[93] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120432 42 ) N ;
    - lsu_ld_data[94] + NET lsu_ld_data[94] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120448 34 ) N ;
    - lsu_ld_data[95] + NET lsu_ld_data[95] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120480 42 ) N ;
    - lsu_ld_data[96] + NET lsu_ld_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 232192 34 ) N ;
    - lsu_ld_data[97] + NET lsu_ld_data[97] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 212352 42 ) N ;
    - lsu_ld_data[98] + NET lsu_ld_data[98] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 206400 34 ) N ;
    - lsu_ld_data[99] + NET lsu_ld_data[99] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 189632 34 ) N ;
    - lsu_ld_data[9] + NET lsu_ld_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62016 42 ) N ;
    - lsu_st_data[0] + NET lsu_st_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4752 42 ) N ;
    - lsu_st_data[100] + NET lsu_st_data[100] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 157152 42 ) N ;
    - lsu_st_data[101] + NET lsu_st_data[101] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 158784 42 ) N ;
    - lsu_st_data[102] + NET lsu_st_data[102] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 173376 42 ) N ;
    - lsu_st_data[103] + NET lsu_st_data[103] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 149248 34 ) N ;
    - lsu_st_data[104] + NET lsu_st_data[104] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160896 42 ) N ;
    - lsu_st_data[105] + NET lsu_st_data[105] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 169856 34 ) N ;
    - lsu_st_data[106] + NET lsu_st_data[106] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 163920 42 ) N ;
    - lsu_st_data[107] + NET lsu_st_data[107] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 153744 42 ) N ;
    - lsu_st_data[108] + NET lsu_st_data[108] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 151200 42 ) N ;
    - lsu_st_data[109] + NET lsu_st_data[109] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 162432 42 ) N ;
    - lsu_st_data[10] + NET lsu_st_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11280 42 ) N ;
    - lsu_st_data[110] + NET lsu_st_data[110] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 161472 42 ) N ;
    - lsu_st_data[111] + NET lsu_st_data[111] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 162304 34 ) N ;
    - lsu_st_data[112] + NET lsu_st_data[112] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 158592 42 ) N ;
    - lsu_st_data[113] + NET lsu_st_data[113] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 156864 42 ) N ;
    - lsu_st_data[114] + NET lsu_st_data[114] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 172272 42 ) N ;
    - lsu_st_data[115] + NET lsu_st_data[115] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 157696 34 ) N ;
    - lsu_st_data[116] + NET lsu_st_data[116] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 170352 42 ) N ;
    - lsu_st_data[117] + NET lsu_st_data[117] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 173248 34 ) N ;
    - lsu_st_data[118] + NET lsu_st_data[118] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 172368 42 ) N ;
    - lsu_st_data[119] + NET lsu_st_data[119] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 167952 42 ) N ;
    - lsu_st_data[11] + NET lsu_st_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 9664 34 ) N ;
    - lsu_st_data[120] + NET lsu_st_data[120] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 163296 42 ) N ;
    - lsu_st_data[121] + NET lsu_st_data[121] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 164496 42 ) N ;
    - lsu_st_data[122] + NET lsu_st_data[122] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 159840 42 ) N ;
    - lsu_st_data[123] + NET lsu_st_data[123] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 160448 34 ) N ;
    - lsu_st_data[124] + NET lsu_st_data[124] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 171312 42 ) N ;
    - lsu_st_data[125] + NET lsu_st_data[125] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 155856 42 ) N ;
    - lsu_st_data[126] + NET lsu_st_data[126] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 172224 42 ) N ;
    - lsu_st_data[127] + NET lsu_st_data[127] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 168816 42 ) N ;
    - lsu_st_data[12] + NET lsu_st_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 26112 34 ) N ;
    - lsu_st_data[13] + NET lsu_st_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 4736 34 ) N ;
    - lsu_st_data[14] + NET lsu_st_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39216 42 ) N ;
    - lsu_st_data[15] + NET lsu_st_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 16384 34 ) N ;
    - lsu_st_data[16] + NET lsu_st_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9216 42 ) N ;
    - lsu_st_data[17] + NET lsu_st_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4656 42 ) N ;
    - lsu_st_data[18] + NET lsu_st_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4608 42 ) N ;
    - lsu_st_data[19] + NET lsu_st_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53952 42 ) N ;
    - lsu_st_data[1] + NET lsu_st_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 22784 34 ) N ;
    - lsu_st_data[20] + NET lsu_st_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15072 42 ) N ;
    - lsu_st_data[21] + NET lsu_st_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7344 42 ) N ;
    - lsu_st_data[22] + NET lsu_st_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5520 42 ) N ;
    - lsu_st_data[23] + NET lsu_st_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20880 42 ) N ;
    - lsu_st_data[24] + NET lsu_st_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 19584 34 ) N ;
    - lsu_st_data[25] + NET lsu_st_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10368 42 ) N ;
    - lsu_st_data[26] + NET lsu_st_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45792 42 ) N ;
    - lsu_st_data[27] + NET lsu_st_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 13760 34 ) N ;
    - lsu_st_data[28] + NET lsu_st_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41088 42 ) N ;
    - lsu_st_data[29] + NET lsu_st_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 8128 34 ) N ;
    - lsu_st_data[2] + NET lsu_st_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55632 42 ) N ;
    - lsu_st_data[30] + NET lsu_st_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12528 42 ) N ;
    - lsu_st_data[31] + NET lsu_st_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4464 42 ) N ;
    - lsu_st_data[32] + NET lsu_st_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116496 42 ) N ;
    - lsu_st_data[33] + NET lsu_st_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116480 34 ) N ;
    - lsu_st_data[34] + NET lsu_st_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116448 42 ) N ;
    - lsu_st_data[35] + NET lsu_st_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116416 34 ) N ;
    - lsu_st_data[36] + NET lsu_st_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116400 42 ) N ;
    - lsu_st_data[37] + NET lsu_st_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116352 34 ) N ;
    - lsu_st_data[38] + NET lsu_st_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116352 42 ) N ;
    - lsu_st_data[39] + NET lsu_st_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116304 42 ) N ;
    - lsu_st_data[3] + NET lsu_st_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19584 42 ) N ;
    - lsu_st_data[40] + NET lsu_st_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116288 34 ) N ;
    - lsu_st_data[41] + NET lsu_st_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116256 42 ) N ;
    - lsu_st_data[42] + NET lsu_st_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116224 34 ) N ;
    - lsu_st_data[43] + NET lsu_st_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116208 42 ) N ;
    - lsu_st_data[44] + NET lsu_st_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116160 34 ) N ;
    - lsu_st_data[45] + NET lsu_st_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116160 42 ) N ;
    - lsu_st_data[46] + NET lsu_st_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116112 42 ) N ;
    - lsu_st_data[47] + NET lsu_st_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116096 34 ) N ;
    - lsu_st_data[48] + NET lsu_st_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116064 42 ) N ;
    - lsu_st_data[49] + NET lsu_st_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 116032 34 ) N ;
    - lsu_st_data[4] + NET lsu_st_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6096 42 ) N ;
    - lsu_st_data[50] + NET lsu_st_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 116016 42 ) N ;
    - lsu_st_data[51] + NET lsu_st_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 115968 34 ) N ;
    - lsu_st_data[52] + NET lsu_st_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115968 42 ) N ;
    - lsu_st_data[53] + NET lsu_st_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115920 42 ) N ;
    - lsu_st_data[54] + NET lsu_st_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 115904 34 ) N ;
    - lsu_st_data[55] + NET lsu_st_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115872 42 ) N ;
    - lsu_st_data[56] + NET lsu_st_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 115840 34 ) N ;
    - lsu_st_data[57] + NET lsu_st_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115824 42 ) N ;
    - lsu_st_data[58] + NET lsu_st_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 115776 34 ) N ;
    - lsu_st_data[59] + NET lsu_st_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115776 42 ) N ;
    - lsu_st_data[5] + NET lsu_st_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36288 42 ) N ;
    - lsu_st_data[60] + NET lsu_st_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115728 42 ) N ;
    - lsu_st_data[61] + NET lsu_st_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 115712 34 ) N ;
    - lsu_st_data[62] + NET lsu_st_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115680 42 ) N ;
    - lsu_st_data[63] + NET lsu_st_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 115648 34 ) N ;
    - lsu_st_data[64] + NET lsu_st_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120512 34 ) N ;
    - lsu_st_data[65] + NET lsu_st_data[65] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120528 42 ) N ;
    - lsu_st_data[66] + NET lsu_st_data[66] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120576 42 ) N ;
    - lsu_st_data[67] + NET lsu_st_data[67] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120576 34 ) N ;
    - lsu_st_data[68] + NET lsu_st_data[68] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120624 42 ) N ;
    - lsu_st_data[69] + NET lsu_st_data[69] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120640 34 ) N ;
    - lsu_st_data[6] + NET lsu_st_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57648 42 ) N ;
    - lsu_st_data[70] + NET lsu_st_data[70] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120672 42 ) N ;
    - lsu_st_data[71] + NET lsu_st_data[71] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120704 34 ) N ;
    - lsu_st_data[72] + NET lsu_st_data[72] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120720 42 ) N ;
    - lsu_st_data[73] + NET lsu_st_data[73] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120768 42 ) N ;
    - lsu_st_data[74] + NET lsu_st_data[74] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120768 34 ) N ;
    - lsu_st_data[75] + NET lsu_st_data[75] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120816 42 ) N ;
    - lsu_st_data[76] + NET lsu_st_data[76] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120832 34 ) N ;
    - lsu_st_data[77] + NET lsu_st_data[77] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120864 42 ) N ;
    - lsu_st_data[78] + NET lsu_st_data[78] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120896 34 ) N ;
    - lsu_st_data[79] + NET lsu_st_data[79] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120912 42 ) N ;
    - lsu_st_data[7] + NET lsu_st_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35520 42 ) N ;
    - lsu_st_data[80] + NET lsu_st_data[80] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120960 42 ) N ;
    - lsu_st_data[81] + NET lsu_st_data[81] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 120960 34 ) N ;
    - lsu_st_data[82] + NET lsu_st_data[82] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121008 42 ) N ;
    - lsu_st_data[83] + NET lsu_st_data[83] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 121024 34 ) N ;
    - lsu_st_data[84] + NET lsu_st_data[84] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121056 42 ) N ;
    - lsu_st_data[85] + NET lsu_st_data[85] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 121088 34 ) N ;
    - lsu_st_data[86] + NET lsu_st_data[86] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121104 42 ) N ;
    - lsu_st_data[87] + NET lsu_st_data[87] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121152 42 ) N ;
    - lsu_st_data[88] + NET lsu_st_data[88] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 121152 34 ) N ;
    - lsu_st_data[89] + NET lsu_st_data[89] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121200 42 ) N ;
    - lsu_st_data[8] + NET lsu_st_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 32576 34 ) N ;
    - lsu_st_data[90] + NET lsu_st_data[90] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 121216 34 ) N ;
    - lsu_st_data[91] + NET lsu_st_data[91] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121248 42 ) N ;
    - lsu_st_data[92] + NET lsu_st_data[92] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 121280 34 ) N ;
    - lsu_st_data[93] + NET lsu_st_data[93] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121296 42 ) N ;
    - lsu_st_data[94] + NET lsu_st_data[94] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 121344 42 ) N ;
    - lsu_st_data[95] + NET lsu_st_data[95] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 121344 34 ) N ;
    - lsu_st_data[96] + NET lsu_st_data[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 171360 42 ) N ;
    - lsu_st_data[97] + NET lsu_st_data[97] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 172656 42 ) N ;
    - lsu_st_data[98] + NET lsu_st_data[98] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 173424 42 ) N ;
    - lsu_st_data[99] + NET lsu_st_data[99] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 173376 34 ) N ;
    - lsu_st_data[9] + NET lsu_st_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 4608 34 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
