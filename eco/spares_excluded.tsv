# spare, reason; used spares under a route marker in run 17 (flow/metal_eco.tcl, 6_0_eco_drc.rpt), left out of the assignment
spare_g30_nor0	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g30_nor1	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g31_nor0	M2 short at its pins' access after all signal nets were routed again
spare_g38_nor0	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g45_nand0	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g45_nand1	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g45_nor1	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g47_nand1	M2 short at its pins' access after all signal nets were routed again
spare_g47_nor0	M2 short at its pins' access in every route, touched nets alone or all signal nets
