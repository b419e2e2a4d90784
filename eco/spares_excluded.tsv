# spare, reason; spares left out of the assignment. The nine below shorted on M2 at their pins in the routes of run 17. The held route's pin access screen finds a clear via place on every pin of each, but with all nine free the held route (run 19, first assignment) ended with two M2 shorts against held wires: m1_n69 (output of spare_g38_nor0) with _29111_ at (156.13 65.29), inside spare_g31_nor0 where run 17 had its short, and m1_n46 at pin B of spare_g47_nand1 with _40322_ at (155.83 101.20). So all nine stay out. A used spare that the screen finds unreachable is added by flow/flow.mk (rewired), with the screen's verdict.
spare_g30_nor0	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g30_nor1	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g31_nor0	M2 short at its pins' access after all signal nets were routed again
spare_g38_nor0	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g45_nand0	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g45_nand1	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g45_nor1	M2 short at its pins' access in every route, touched nets alone or all signal nets
spare_g47_nand1	M2 short at its pins' access after all signal nets were routed again
spare_g47_nor0	M2 short at its pins' access in every route, touched nets alone or all signal nets
