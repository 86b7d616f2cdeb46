# Spares that the 1.3 fix must not use, each with the reason
spare_g30_nand2_4 clk_core leaf wire of u_parser on M2 covers the output pin's access (route trial T4)
