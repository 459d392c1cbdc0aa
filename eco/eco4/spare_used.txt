# Spares that release 2.4 connects: release 2.3's (eco/eco3/spare_map.txt)
# but the NAND2 and INV of group spare14, which return to their ties, and
# its own (eco/eco4/spare_map.txt); the flop's scan pins stay on its group's
# tie
spare30_bufx8_1
spare53_sdfhx1_1 SE SI
spare53_bufx2_1
spare53_invx2_1
spare53_oai21x1_1
spare53_oai22x1_1
spare13_aoi21x1_1
spare13_nor2x1_1
spare13_nor2x1_2
spare13_invx2_1
spare53_nor2x1_1
spare53_nor2x1_2
spare53_nand2x1_1
spare53_nand2x1_2
spare53_aoi21x1_1
spare53_invx2_2
spare12_nand2x1_1
spare12_nand2x1_2
spare12_oai21x1_1
spare12_aoi21x1_1
spare11_invx2_1
spare52_invx2_2
spare52_nor2x1_2
spare04_nand2x1_1
spare04_nand2x1_2
spare04_invx2_1
spare04_invx2_2
