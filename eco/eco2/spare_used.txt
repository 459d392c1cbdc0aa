# Spares that the release 1.3 change connects (spare map, eco/eco2/spare_map.txt)
spare53_nand2x1_1
spare53_nand2x1_2
