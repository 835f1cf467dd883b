VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 715392 394740 ) ;
TRACKS X 116 DO 8941 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 4933 STEP 80 LAYER Pad ;
TRACKS X 116 DO 8941 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 4933 STEP 80 LAYER M9 ;
TRACKS X 116 DO 8941 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 4933 STEP 80 LAYER M8 ;
TRACKS X 16 DO 11178 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 6168 STEP 64 LAYER M7 ;
TRACKS X 60 DO 14903 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 6168 STEP 64 LAYER M6 ;
TRACKS X 12 DO 14904 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 8224 STEP 48 LAYER M5 ;
TRACKS X 45 DO 19871 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 8224 STEP 48 LAYER M4 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 10965 STEP 36 LAYER M3 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 1461 STEP 270 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 10965 STEP 36 LAYER M1 ;
COMPONENTS 60 ;
- u_slice_a1_r0 sse_slice + FIXED ( 194832 203310 ) N ;
- u_slice_a2_r0 sse_slice + FIXED ( 362880 203310 ) N ;
- u_slice_a2_r1 sse_slice + FIXED ( 386640 4320 ) FS ;
- u_slice_a3_r0 sse_slice + FIXED ( 530928 203310 ) N ;
- u_slice_a3_r1 sse_slice + FIXED ( 554688 4320 ) FS ;
- cell_0 BUFx12f_ASAP7_75t_L + FIXED ( 292680 191970 ) FS ;
- cell_1 BUFx16f_ASAP7_75t_L + FIXED ( 343494 73710 ) FS ;
- cell_2 BUFx24_ASAP7_75t_L + FIXED ( 340308 88020 ) N ;
- cell_3 BUFx8_ASAP7_75t_L + FIXED ( 341928 72900 ) N ;
- cell_4 BUFx8_ASAP7_75t_L + FIXED ( 271782 202230 ) FS ;
- cell_5 BUFx8_ASAP7_75t_L + FIXED ( 271782 202500 ) N ;
- cell_6 BUFx8_ASAP7_75t_L + FIXED ( 329400 134460 ) N ;
- cell_7 BUFx8_ASAP7_75t_L + FIXED ( 273024 199260 ) N ;
- cell_8 BUFx16f_ASAP7_75t_L + FIXED ( 336150 135270 ) FS ;
- cell_9 BUFx16f_ASAP7_75t_L + FIXED ( 335988 136350 ) FS ;
- cell_10 BUFx12f_ASAP7_75t_L + FIXED ( 291654 191970 ) FS ;
- cell_11 BUFx16f_ASAP7_75t_L + FIXED ( 368388 133920 ) N ;
- cell_12 BUFx16f_ASAP7_75t_L + FIXED ( 366390 132840 ) N ;
- cell_13 BUFx12f_ASAP7_75t_R + FIXED ( 514458 192240 ) N ;
- cell_14 BUFx12f_ASAP7_75t_R + FIXED ( 631368 191970 ) FS ;
- cell_15 BUFx12f_ASAP7_75t_R + FIXED ( 458352 192510 ) FS ;
- cell_16 BUFx12f_ASAP7_75t_R + FIXED ( 575748 192510 ) FS ;
- cell_17 BUFx12f_ASAP7_75t_R + FIXED ( 496962 192240 ) N ;
- cell_18 BUFx12f_ASAP7_75t_R + FIXED ( 614196 191970 ) FS ;
- cell_19 BUFx12f_ASAP7_75t_R + FIXED ( 513486 192240 ) N ;
- cell_20 BUFx12f_ASAP7_75t_R + FIXED ( 630990 192510 ) FS ;
- cell_21 AO22x1_ASAP7_75t_L + FIXED ( 366930 191970 ) FS ;
- cell_22 BUFx12f_ASAP7_75t_R + FIXED ( 237492 191970 ) FS ;
- cell_23 BUFx10_ASAP7_75t_R + FIXED ( 281934 192240 ) N ;
- cell_24 BUFx10_ASAP7_75t_R + FIXED ( 329400 44550 ) FS ;
- cell_25 ICGx1_ASAP7_75t_R + FIXED ( 346464 161190 ) FS ;
- cell_26 BUFx12f_ASAP7_75t_L + FIXED ( 273888 191970 ) FS ;
- cell_27 BUFx12f_ASAP7_75t_L + FIXED ( 300510 191970 ) FS ;
- cell_28 BUFx16f_ASAP7_75t_L + FIXED ( 341226 88560 ) N ;
- cell_29 BUFx24_ASAP7_75t_L + FIXED ( 280962 191970 ) FS ;
- cell_30 BUFx12f_ASAP7_75t_L + FIXED ( 330912 96660 ) N ;
- cell_31 BUFx12f_ASAP7_75t_R + FIXED ( 549990 186570 ) FS ;
- cell_32 OAI21x1_ASAP7_75t_L + FIXED ( 545508 183870 ) FS ;
- cell_33 AND3x1_ASAP7_75t_L + FIXED ( 545184 183870 ) FS ;
- cell_34 AND3x1_ASAP7_75t_L + FIXED ( 485460 196830 ) FS ;
- cell_35 BUFx12_ASAP7_75t_R + FIXED ( 485676 196290 ) FS ;
- cell_36 SDFHx1_ASAP7_75t_L + FIXED ( 549018 175500 ) N ;
- cell_37 SDFHx1_ASAP7_75t_L + FIXED ( 548262 174960 ) N ;
- cell_38 SDFHx1_ASAP7_75t_L + FIXED ( 549342 172530 ) FS ;
- cell_39 SDFHx1_ASAP7_75t_L + FIXED ( 549180 174150 ) FS ;
- cell_40 SDFHx1_ASAP7_75t_L + FIXED ( 549882 173070 ) FS ;
- cell_41 SDFHx1_ASAP7_75t_L + FIXED ( 548910 173880 ) N ;
- cell_42 SDFHx1_ASAP7_75t_L + FIXED ( 548748 173610 ) FS ;
- cell_43 SDFHx1_ASAP7_75t_L + FIXED ( 549342 172800 ) N ;
- cell_44 SDFHx1_ASAP7_75t_L + FIXED ( 550260 173880 ) N ;
- cell_45 SDFHx1_ASAP7_75t_L + FIXED ( 548586 174690 ) FS ;
- cell_46 SDFHx1_ASAP7_75t_L + FIXED ( 548370 174420 ) N ;
- cell_47 SDFHx1_ASAP7_75t_L + FIXED ( 549882 173340 ) N ;
- cell_48 SDFHx1_ASAP7_75t_L + FIXED ( 548694 175230 ) FS ;
- cell_49 SDFHx1_ASAP7_75t_L + FIXED ( 549936 174690 ) FS ;
- cell_50 SDFHx1_ASAP7_75t_L + FIXED ( 550098 173610 ) FS ;
- cell_51 SDFHx1_ASAP7_75t_L + FIXED ( 549612 174960 ) N ;
- cell_52 BUFx10_ASAP7_75t_R + FIXED ( 517914 191970 ) FS ;
- u_slice_a1_r1 sse_slice + FIXED ( 172368 4320 ) FS ;
- cell_54 AO222x2_ASAP7_75t_L + FIXED ( 329400 191160 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD
  + ROUTED M7 544 + SHAPE STRIPE ( 383888 39460 ) ( * 45232 )
  + ROUTED M7 544 + SHAPE STRIPE ( 630320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 620320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 610320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 600320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 590320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 580320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 570320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 560320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 550320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 540320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 530320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 520320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 510320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 500320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 490320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 480320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 470320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 460320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 450320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 440320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 430320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 420320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 410320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 400320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 390320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 380320 45072 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 370320 45620 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 360320 45620 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 350320 45620 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 340320 45620 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 330320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 320320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 310320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 300320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 290320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 280320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 270320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 260320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 250320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 240320 39460 ) ( * 207920 )
  + USE POWER ;
- VSS
  + ROUTED M7 544 + SHAPE STRIPE ( 331664 39460 ) ( * 49168 )
  + ROUTED M7 544 + SHAPE STRIPE ( 635320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 625320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 615320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 605320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 595320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 585320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 575320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 565320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 555320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 545320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 535320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 525320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 515320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 505320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 495320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 485320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 475320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 465320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 455320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 445320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 435320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 425320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 415320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 405320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 395320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 385320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 375320 48720 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 365320 48720 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 355320 48720 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 345320 48720 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 335320 48720 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 325320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 315320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 305320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 295320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 285320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 275320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 265320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 255320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 245320 39460 ) ( * 207920 )
  + ROUTED M7 544 + SHAPE STRIPE ( 235320 39460 ) ( * 207920 )
  + USE GROUND ;
END SPECIALNETS
NETS 16 ;
- clknet_1_0_1_core_clk ( cell_0 A ) ( cell_1 A ) ( cell_2 A ) ( cell_3 Y ) + USE CLOCK ;
- clknet_1_0_2_core_clk_regs ( cell_4 A ) ( cell_5 A ) ( cell_6 Y ) + USE CLOCK ;
- core_clk_regs ( cell_7 A ) ( cell_8 A ) ( cell_9 Y ) + USE CLOCK ;
- delaynet_32_core_clk ( cell_10 A ) ( cell_11 A ) ( cell_12 Y ) + USE CLOCK ;
- net1016 ( cell_13 A ) ( cell_14 Y ) + USE SIGNAL ;
- net1044 ( cell_15 A ) ( cell_16 Y ) + USE SIGNAL ;
- net1046 ( cell_17 A ) ( cell_18 Y ) + USE SIGNAL ;
- net1048 ( cell_19 A ) ( cell_20 Y ) + USE SIGNAL ;
- net1104 ( cell_21 B2 ) ( cell_22 Y ) + USE SIGNAL ;
- net1138 ( cell_23 A ) ( cell_24 Y ) + USE SIGNAL ;
- net2044 ( cell_25 CLK ) ( cell_26 Y ) + USE CLOCK ;
- net2047 ( cell_27 A ) ( cell_28 A ) ( cell_2 Y ) + USE CLOCK ;
- net2072 ( cell_29 A ) ( cell_30 Y ) + USE CLOCK ;
- net511 ( cell_31 A ) ( cell_32 B ) ( cell_33 A ) ( cell_34 A ) ( cell_35 Y ) + USE SIGNAL ;
- net724 ( cell_36 D ) ( cell_37 D ) ( cell_38 D ) ( cell_39 D ) ( cell_40 D ) ( cell_41 D ) ( cell_42 D ) ( cell_43 D ) ( cell_44 D ) ( cell_45 D ) ( cell_46 D ) ( cell_47 D ) ( cell_48 D ) ( cell_49 D ) ( cell_50 D ) ( cell_51 D ) ( cell_52 Y ) + USE SIGNAL ;
- net_15 ( u_slice_a1_r1 peak_data[11] ) ( cell_54 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
