# Spare-map faults planted in a copy of a placed DEF
# Clusters 010 to 059 lose their spare names, which lowers the share and leaves cells out of reach
s/\bspare_0\([1-5][0-9]\)_/extra_0\1_/g
# Cluster 000: one flip-flop's scan input opened, the other's scan enable opened
s/ ( spare_000_11_sdfhx1 SI )//
s/ ( spare_000_15_sdfhx1 SE )//
# Cluster 001: one flip-flop off its clock, one NAND input opened
s/ ( spare_001_11_sdfhx1 CLK )//
s/ ( spare_001_00_nand2x1 A )//
