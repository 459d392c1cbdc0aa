# Spares that the release 2.3 change connects (spare map, eco/eco3/spare_map.txt);
# the flop's scan pins stay on its group's tie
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
spare14_nand2x1_1
spare14_invx2_1
