clknet_1_0_0_clk_reg
li1,met1,met2,met3 63 970 78 981
met4 65.5 721 69 981
met3 65.5 721 103 728
li1,met1,met2,met3 98 719 103 728

clknet_2_0__f_clk_reg
li1,met1,met2,met3 104 721 110 736
met3 104 731 138 737
li1,met1,met2,met3 131 731 138 739
met3 56 731 110 736
met4 56 731 61 800
met3 56 793 81 799
li1,met1,met2,met3 75 792 81 799
