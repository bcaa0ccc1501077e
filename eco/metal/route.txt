# Wires of the two clk_reg nets in release 1.3, drawn on the clock tree's rule
#
# Each line is a wire (layer, rule or taper, two end points) or a via (name,
# rule or taper, centre), in um. Taper marks the short stubs at the cells'
# pins, where the rule's spacing cannot be kept from the neighbouring pins.
# clknet_1_0_0_clk_reg runs down a met4 column east of the VSS strap at
# x = 51.72, and along a met3 row midway between the straps' via pads below
# u_att_even. clknet_2_0__f_clk_reg runs along the next row of that kind,
# west to a met4 column beside the first net's, so that the narrower strip
# east of the VDD strap at x = 65.32 stays free for signal nets, and east to
# a row above the cells of leaf_1's pin, so that no met2 wire on the rule
# crosses other cells' pins. The two columns lie 2.76 um apart, so that the
# stage's widened stand-ins of them do not touch.

net clknet_1_0_0_clk_reg
via L1M1_PR taper 74.29 977.67
wire met1 taper 74.29 977.67 76.13 977.67
via M1M2_PR rule 76.13 977.67
wire met2 rule 76.13 977.67 76.13 973.885
via M2M3_PR rule 76.13 973.885
wire met3 rule 76.13 973.885 54.74 973.885
via M3M4_PR rule 54.74 973.885
wire met4 rule 54.74 973.885 54.74 733.04
via M3M4_PR rule 54.74 733.04
wire met3 rule 54.74 733.04 101.43 733.04
via M2M3_PR rule 101.43 733.04
wire met2 rule 101.43 733.04 101.43 724.88
wire met2 taper 101.43 724.88 101.43 724.71
via M1M2_PR taper 101.43 724.71
via L1M1_PR taper 101.43 724.71
net clknet_2_0__f_clk_reg
via L1M1_PR taper 106.03 725.05
via M1M2_PR taper 106.03 725.05
wire met2 taper 106.03 725.05 106.03 726.00
wire met2 rule 106.03 726.00 106.03 727.60
via M2M3_PR rule 106.03 727.60
wire met3 rule 57.50 727.60 112.70 727.60
via M3M4_PR rule 112.70 727.60
wire met4 rule 112.70 727.60 112.70 735.59
via M3M4_PR rule 112.70 735.59
wire met3 rule 112.70 735.59 135.01 735.59
via M2M3_PR taper 135.01 735.59
via M1M2_PR taper 135.01 735.59
via L1M1_PR taper 135.01 735.59
via M3M4_PR rule 57.50 727.60
wire met4 rule 57.50 727.60 57.50 795.43
via M3M4_PR rule 57.50 795.43
wire met3 rule 57.50 795.43 79.81 795.43
via M2M3_PR taper 79.81 795.43
via M1M2_PR taper 79.81 795.43
wire met1 taper 79.81 795.43 78.43 795.43
via L1M1_PR taper 78.43 795.43
