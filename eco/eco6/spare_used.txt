# Spares that release 2.6 connects (eco/eco6/spare_map.txt)
spare11_xor2x2_1
spare12_invx2_1
spare12_invx2_2
spare12_nand2x1_1
spare12_nand2x1_2
spare13_aoi21x1_1
spare13_invx2_1
spare14_nor2x1_1
spare22_invx2_1
spare22_invx2_2
spare22_nand2x1_1
spare22_nand2x1_2
spare22_nor2x1_1
spare22_xor2x2_1
spare23_invx2_1
spare23_nor2x1_1
spare52_invx2_1
spare52_nand2x1_1
