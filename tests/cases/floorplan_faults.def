# Floorplan with planted faults: u_flow turned R90, tod[0] on the east edge, no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yurt_dls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2110000 2955000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4543 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 4543 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 4543 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 4543 BY 1 STEP 460 0 ;

COMPONENTS 13 ;
- g_bucket_0.u_bucket_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 703340 1014560 ) N ;
- g_bucket_1.u_bucket_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1406680 1014560 ) N ;
- g_bucket_2.u_bucket_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 703340 535840 ) N ;
- g_bucket_3.u_bucket_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1406680 535840 ) N ;
- g_bucket_4.u_bucket_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 703340 57120 ) N ;
- g_bucket_5.u_bucket_5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1406680 57120 ) N ;
- u_desc_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 703340 1493280 ) N ;
- u_desc_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1406680 1493280 ) N ;
- u_flow.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1406680 2480640 ) E ;
- u_link.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 658720 2020960 ) N ;
- u_next_0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1158740 1972000 ) N ;
- u_next_1.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1634380 1972000 ) N ;
- u_profile.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 703340 2480640 ) N ;
END COMPONENTS

PINS 259 ;
- cfg_ack + NET zero + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 299230 2954755 ) N ;
- cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 101430 2954755 ) N ;
- cfg_addr[10] + NET cfg_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 41170 2954755 ) N ;
- cfg_addr[11] + NET cfg_addr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 35190 2954755 ) N ;
- cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 95450 2954755 ) N ;
- cfg_addr[2] + NET cfg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 89470 2954755 ) N ;
- cfg_addr[3] + NET cfg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 83490 2954755 ) N ;
- cfg_addr[4] + NET cfg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 77510 2954755 ) N ;
- cfg_addr[5] + NET cfg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 71530 2954755 ) N ;
- cfg_addr[6] + NET cfg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 65550 2954755 ) N ;
- cfg_addr[7] + NET cfg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 59570 2954755 ) N ;
- cfg_addr[8] + NET cfg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 53590 2954755 ) N ;
- cfg_addr[9] + NET cfg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 47150 2954755 ) N ;
- cfg_rdata[0] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 491510 2954755 ) N ;
- cfg_rdata[10] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 431250 2954755 ) N ;
- cfg_rdata[11] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 425270 2954755 ) N ;
- cfg_rdata[12] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 419290 2954755 ) N ;
- cfg_rdata[13] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 413310 2954755 ) N ;
- cfg_rdata[14] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 407330 2954755 ) N ;
- cfg_rdata[15] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 401350 2954755 ) N ;
- cfg_rdata[16] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 395370 2954755 ) N ;
- cfg_rdata[17] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 389390 2954755 ) N ;
- cfg_rdata[18] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 383410 2954755 ) N ;
- cfg_rdata[19] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 377430 2954755 ) N ;
- cfg_rdata[1] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 485530 2954755 ) N ;
- cfg_rdata[20] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 371450 2954755 ) N ;
- cfg_rdata[21] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 365470 2954755 ) N ;
- cfg_rdata[22] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 359490 2954755 ) N ;
- cfg_rdata[23] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 353510 2954755 ) N ;
- cfg_rdata[24] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 347530 2954755 ) N ;
- cfg_rdata[25] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 341550 2954755 ) N ;
- cfg_rdata[26] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 335570 2954755 ) N ;
- cfg_rdata[27] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 329590 2954755 ) N ;
- cfg_rdata[28] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 323150 2954755 ) N ;
- cfg_rdata[29] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 317170 2954755 ) N ;
- cfg_rdata[2] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 479550 2954755 ) N ;
- cfg_rdata[30] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 311190 2954755 ) N ;
- cfg_rdata[31] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 305210 2954755 ) N ;
- cfg_rdata[3] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 473570 2954755 ) N ;
- cfg_rdata[4] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 467590 2954755 ) N ;
- cfg_rdata[5] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 461150 2954755 ) N ;
- cfg_rdata[6] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 455170 2954755 ) N ;
- cfg_rdata[7] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 449190 2954755 ) N ;
- cfg_rdata[8] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 443210 2954755 ) N ;
- cfg_rdata[9] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 437230 2954755 ) N ;
- cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 23230 2954755 ) N ;
- cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 293250 2954755 ) N ;
- cfg_wdata[10] + NET cfg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 233450 2954755 ) N ;
- cfg_wdata[11] + NET cfg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 227470 2954755 ) N ;
- cfg_wdata[12] + NET cfg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 221490 2954755 ) N ;
- cfg_wdata[13] + NET cfg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 215510 2954755 ) N ;
- cfg_wdata[14] + NET cfg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 209530 2954755 ) N ;
- cfg_wdata[15] + NET cfg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 203550 2954755 ) N ;
- cfg_wdata[16] + NET cfg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 197570 2954755 ) N ;
- cfg_wdata[17] + NET cfg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 191590 2954755 ) N ;
- cfg_wdata[18] + NET cfg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 185150 2954755 ) N ;
- cfg_wdata[19] + NET cfg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 179170 2954755 ) N ;
- cfg_wdata[1] + NET cfg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 287270 2954755 ) N ;
- cfg_wdata[20] + NET cfg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 173190 2954755 ) N ;
- cfg_wdata[21] + NET cfg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 167210 2954755 ) N ;
- cfg_wdata[22] + NET cfg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 161230 2954755 ) N ;
- cfg_wdata[23] + NET cfg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 155250 2954755 ) N ;
- cfg_wdata[24] + NET cfg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 149270 2954755 ) N ;
- cfg_wdata[25] + NET cfg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 143290 2954755 ) N ;
- cfg_wdata[26] + NET cfg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 137310 2954755 ) N ;
- cfg_wdata[27] + NET cfg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 131330 2954755 ) N ;
- cfg_wdata[28] + NET cfg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 125350 2954755 ) N ;
- cfg_wdata[29] + NET cfg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 119370 2954755 ) N ;
- cfg_wdata[2] + NET cfg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 281290 2954755 ) N ;
- cfg_wdata[30] + NET cfg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 113390 2954755 ) N ;
- cfg_wdata[31] + NET cfg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 107410 2954755 ) N ;
- cfg_wdata[3] + NET cfg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 275310 2954755 ) N ;
- cfg_wdata[4] + NET cfg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 269330 2954755 ) N ;
- cfg_wdata[5] + NET cfg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 263350 2954755 ) N ;
- cfg_wdata[6] + NET cfg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 257370 2954755 ) N ;
- cfg_wdata[7] + NET cfg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 251390 2954755 ) N ;
- cfg_wdata[8] + NET cfg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 245410 2954755 ) N ;
- cfg_wdata[9] + NET cfg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 239430 2954755 ) N ;
- cfg_write + NET cfg_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 29210 2954755 ) N ;
- clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 497490 2954755 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 509450 2954755 ) N ;
- desc_in_data[0] + NET desc_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2287860 ) N ;
- desc_in_data[10] + NET desc_in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2327300 ) N ;
- desc_in_data[11] + NET desc_in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2331380 ) N ;
- desc_in_data[12] + NET desc_in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2335460 ) N ;
- desc_in_data[13] + NET desc_in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2339540 ) N ;
- desc_in_data[14] + NET desc_in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2343620 ) N ;
- desc_in_data[15] + NET desc_in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2347700 ) N ;
- desc_in_data[16] + NET desc_in_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2351780 ) N ;
- desc_in_data[17] + NET desc_in_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2355860 ) N ;
- desc_in_data[18] + NET desc_in_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2359260 ) N ;
- desc_in_data[19] + NET desc_in_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2363340 ) N ;
- desc_in_data[1] + NET desc_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2291260 ) N ;
- desc_in_data[20] + NET desc_in_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2367420 ) N ;
- desc_in_data[21] + NET desc_in_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2371500 ) N ;
- desc_in_data[22] + NET desc_in_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2375580 ) N ;
- desc_in_data[23] + NET desc_in_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2379660 ) N ;
- desc_in_data[24] + NET desc_in_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2383740 ) N ;
- desc_in_data[25] + NET desc_in_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2387820 ) N ;
- desc_in_data[26] + NET desc_in_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2391220 ) N ;
- desc_in_data[27] + NET desc_in_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2395300 ) N ;
- desc_in_data[28] + NET desc_in_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2399380 ) N ;
- desc_in_data[29] + NET desc_in_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2403460 ) N ;
- desc_in_data[2] + NET desc_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2295340 ) N ;
- desc_in_data[30] + NET desc_in_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2407540 ) N ;
- desc_in_data[31] + NET desc_in_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2411620 ) N ;
- desc_in_data[32] + NET desc_in_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2415700 ) N ;
- desc_in_data[33] + NET desc_in_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2419780 ) N ;
- desc_in_data[34] + NET desc_in_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2423860 ) N ;
- desc_in_data[35] + NET desc_in_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2427260 ) N ;
- desc_in_data[36] + NET desc_in_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2431340 ) N ;
- desc_in_data[37] + NET desc_in_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2435420 ) N ;
- desc_in_data[38] + NET desc_in_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2439500 ) N ;
- desc_in_data[39] + NET desc_in_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2443580 ) N ;
- desc_in_data[3] + NET desc_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2299420 ) N ;
- desc_in_data[40] + NET desc_in_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2447660 ) N ;
- desc_in_data[41] + NET desc_in_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2451740 ) N ;
- desc_in_data[42] + NET desc_in_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2455820 ) N ;
- desc_in_data[43] + NET desc_in_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2459220 ) N ;
- desc_in_data[44] + NET desc_in_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2463300 ) N ;
- desc_in_data[45] + NET desc_in_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2467380 ) N ;
- desc_in_data[46] + NET desc_in_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2471460 ) N ;
- desc_in_data[47] + NET desc_in_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2475540 ) N ;
- desc_in_data[48] + NET desc_in_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2479620 ) N ;
- desc_in_data[49] + NET desc_in_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2483700 ) N ;
- desc_in_data[4] + NET desc_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2303500 ) N ;
- desc_in_data[50] + NET desc_in_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2487780 ) N ;
- desc_in_data[51] + NET desc_in_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2491860 ) N ;
- desc_in_data[52] + NET desc_in_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2495260 ) N ;
- desc_in_data[53] + NET desc_in_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2499340 ) N ;
- desc_in_data[54] + NET desc_in_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2503420 ) N ;
- desc_in_data[55] + NET desc_in_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2507500 ) N ;
- desc_in_data[56] + NET desc_in_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2511580 ) N ;
- desc_in_data[57] + NET desc_in_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2515660 ) N ;
- desc_in_data[58] + NET desc_in_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2519740 ) N ;
- desc_in_data[59] + NET desc_in_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2523820 ) N ;
- desc_in_data[5] + NET desc_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2307580 ) N ;
- desc_in_data[60] + NET desc_in_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2527220 ) N ;
- desc_in_data[61] + NET desc_in_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2531300 ) N ;
- desc_in_data[62] + NET desc_in_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2535380 ) N ;
- desc_in_data[63] + NET desc_in_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2539460 ) N ;
- desc_in_data[64] + NET desc_in_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2543540 ) N ;
- desc_in_data[65] + NET desc_in_data[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2547620 ) N ;
- desc_in_data[66] + NET desc_in_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2551700 ) N ;
- desc_in_data[67] + NET desc_in_data[67] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2555780 ) N ;
- desc_in_data[68] + NET desc_in_data[68] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2559860 ) N ;
- desc_in_data[69] + NET desc_in_data[69] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2563260 ) N ;
- desc_in_data[6] + NET desc_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2311660 ) N ;
- desc_in_data[70] + NET desc_in_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2567340 ) N ;
- desc_in_data[71] + NET desc_in_data[71] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2571420 ) N ;
- desc_in_data[72] + NET desc_in_data[72] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2575500 ) N ;
- desc_in_data[73] + NET desc_in_data[73] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2579580 ) N ;
- desc_in_data[74] + NET desc_in_data[74] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2583660 ) N ;
- desc_in_data[75] + NET desc_in_data[75] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2587740 ) N ;
- desc_in_data[76] + NET desc_in_data[76] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2591820 ) N ;
- desc_in_data[77] + NET desc_in_data[77] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2595220 ) N ;
- desc_in_data[78] + NET desc_in_data[78] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2599300 ) N ;
- desc_in_data[79] + NET desc_in_data[79] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2603380 ) N ;
- desc_in_data[7] + NET desc_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2315740 ) N ;
- desc_in_data[8] + NET desc_in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2319820 ) N ;
- desc_in_data[9] + NET desc_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2323220 ) N ;
- desc_in_ready + NET zero + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2607460 ) N ;
- desc_in_valid + NET desc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2611540 ) N ;
- rel_out_data[0] + NET rel_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1619420 ) N ;
- rel_out_data[10] + NET rel_out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1659540 ) N ;
- rel_out_data[11] + NET rel_out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1663620 ) N ;
- rel_out_data[12] + NET rel_out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1667700 ) N ;
- rel_out_data[13] + NET rel_out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1671780 ) N ;
- rel_out_data[14] + NET rel_out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1675860 ) N ;
- rel_out_data[15] + NET rel_out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1679260 ) N ;
- rel_out_data[16] + NET rel_out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1683340 ) N ;
- rel_out_data[17] + NET rel_out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1687420 ) N ;
- rel_out_data[18] + NET rel_out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1691500 ) N ;
- rel_out_data[19] + NET rel_out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1695580 ) N ;
- rel_out_data[1] + NET rel_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1623500 ) N ;
- rel_out_data[20] + NET rel_out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1699660 ) N ;
- rel_out_data[21] + NET rel_out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1703740 ) N ;
- rel_out_data[22] + NET rel_out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1707820 ) N ;
- rel_out_data[23] + NET rel_out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1711220 ) N ;
- rel_out_data[24] + NET rel_out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1715300 ) N ;
- rel_out_data[25] + NET rel_out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1719380 ) N ;
- rel_out_data[26] + NET rel_out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1723460 ) N ;
- rel_out_data[27] + NET rel_out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1727540 ) N ;
- rel_out_data[28] + NET rel_out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1731620 ) N ;
- rel_out_data[29] + NET rel_out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1735700 ) N ;
- rel_out_data[2] + NET rel_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1627580 ) N ;
- rel_out_data[30] + NET rel_out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1739780 ) N ;
- rel_out_data[31] + NET rel_out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1743860 ) N ;
- rel_out_data[32] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1747260 ) N ;
- rel_out_data[33] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1751340 ) N ;
- rel_out_data[34] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1755420 ) N ;
- rel_out_data[35] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1759500 ) N ;
- rel_out_data[36] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1763580 ) N ;
- rel_out_data[37] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1767660 ) N ;
- rel_out_data[38] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1771740 ) N ;
- rel_out_data[39] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1775820 ) N ;
- rel_out_data[3] + NET rel_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1631660 ) N ;
- rel_out_data[4] + NET rel_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1635740 ) N ;
- rel_out_data[5] + NET rel_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1639820 ) N ;
- rel_out_data[6] + NET rel_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1643220 ) N ;
- rel_out_data[7] + NET rel_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1647300 ) N ;
- rel_out_data[8] + NET rel_out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1651380 ) N ;
- rel_out_data[9] + NET rel_out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1655460 ) N ;
- rel_out_ready + NET rel_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1779220 ) N ;
- rel_out_valid + NET zero + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1783300 ) N ;
- rst_cfg_n + NET rst_cfg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 503470 2954755 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 515430 2954755 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 527390 2954755 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 533370 2954755 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 539350 2954755 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 545330 2954755 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 551310 2954755 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 557290 2954755 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 563270 2954755 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 569250 2954755 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 575230 2954755 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 581210 2954755 ) N ;
- scan_out[0] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 587190 2954755 ) N ;
- scan_out[1] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 593170 2954755 ) N ;
- scan_out[2] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 599150 2954755 ) N ;
- scan_out[3] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 605590 2954755 ) N ;
- scan_out[4] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 611570 2954755 ) N ;
- scan_out[5] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 617550 2954755 ) N ;
- scan_out[6] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 623530 2954755 ) N ;
- scan_out[7] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 629510 2954755 ) N ;
- scan_out[8] + NET zero_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 635490 2954755 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 521410 2954755 ) N ;
- tod[0] + NET tod[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2109600 1455540 ) N ;
- tod[10] + NET tod[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1495660 ) N ;
- tod[11] + NET tod[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1499740 ) N ;
- tod[12] + NET tod[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1503820 ) N ;
- tod[13] + NET tod[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1507220 ) N ;
- tod[14] + NET tod[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1511300 ) N ;
- tod[15] + NET tod[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1515380 ) N ;
- tod[16] + NET tod[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1519460 ) N ;
- tod[17] + NET tod[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1523540 ) N ;
- tod[18] + NET tod[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1527620 ) N ;
- tod[19] + NET tod[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1531700 ) N ;
- tod[1] + NET tod[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1459620 ) N ;
- tod[20] + NET tod[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1535780 ) N ;
- tod[21] + NET tod[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1539860 ) N ;
- tod[22] + NET tod[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1543260 ) N ;
- tod[23] + NET tod[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1547340 ) N ;
- tod[24] + NET tod[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1551420 ) N ;
- tod[25] + NET tod[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1555500 ) N ;
- tod[26] + NET tod[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1559580 ) N ;
- tod[27] + NET tod[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1563660 ) N ;
- tod[28] + NET tod[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1567740 ) N ;
- tod[29] + NET tod[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1571820 ) N ;
- tod[2] + NET tod[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1463700 ) N ;
- tod[30] + NET tod[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1575220 ) N ;
- tod[31] + NET tod[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1579300 ) N ;
- tod[3] + NET tod[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1467780 ) N ;
- tod[4] + NET tod[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1471860 ) N ;
- tod[5] + NET tod[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1475260 ) N ;
- tod[6] + NET tod[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1479340 ) N ;
- tod[7] + NET tod[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1483420 ) N ;
- tod[8] + NET tod[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1487500 ) N ;
- tod[9] + NET tod[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1491580 ) N ;
END PINS

END DESIGN
