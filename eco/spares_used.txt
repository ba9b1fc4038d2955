# CNT_DUPLICATE statistic register: !rst & c3_valid & !(writeback | report push), into its hold buffer
spare_22_and2_0
spare_22_nor2_0
spare_22_or2_0
spare_22_nor2_1
# STATUS[7:4] revision: bit 4 of a local read loads 1 without the ID select
spare_21_nand2_0
spare_21_or2_0
