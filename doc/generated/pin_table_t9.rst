Pin map, nine-tap derivative
=============================

Signal pins by edge of the die (181.440 x 120.960 um), from build/flow/results/asap7/potoroo_dnr/t9/6_final.odb. Positions are pin centres in um, along x on the north and south edges and along y on the east and west edges.

North
-----

===================  =========  =====  =======  =======  =====  =====
pins                 direction  layer  from     to       pitch  count
===================  =========  =====  =======  =======  =====  =====
core_rst_n           input      M5     105.996  105.996         1
ring_rst_n           input      M5     107.868  107.868         1
ring_clk             input      M5     109.740  109.740         1
ring_in_valid        input      M5     111.612  111.612         1
ring_in_data[0:15]   input      M5     113.484  141.612  1.875  16
ring_out_valid       output     M5     143.484  143.484         1
ring_out_data[0:15]  output     M5     145.356  173.436  1.872  16
===================  =========  =====  =======  =======  =====  =====

East
----

==================  =========  =====  ======  ======  =====  =====
pins                direction  layer  from    to      pitch  count
==================  =========  =====  ======  ======  =====  =====
m_axis_tdata[0:47]  output     M4     30.252  85.980  1.186  48
m_axis_tuser        output     M4     87.180  87.180         1
m_axis_tlast        output     M4     88.332  88.332         1
m_axis_tvalid       output     M4     89.532  89.532         1
m_axis_tready       input      M4     90.732  90.732         1
==================  =========  =====  ======  ======  =====  =====

South
-----

==============  =========  =====  =======  =======  ======  =====
pins            direction  layer  from     to       pitch   count
==============  =========  =====  =======  =======  ======  =====
scan_en         input      M5     3.996    3.996            1
scan_in[0:15]   input      M5     9.084    162.348  10.218  16
scan_out[0:15]  output     M5     14.220   167.436  10.214  16
core_clk        input      M5     175.452  175.452          1
==============  =========  =====  =======  =======  ======  =====

West
----

==================  =========  =====  ======  ======  =====  =====
pins                direction  layer  from    to      pitch  count
==================  =========  =====  ======  ======  =====  =====
s_axis_tdata[0:63]  input      M4     24.204  92.412  1.083  64
s_axis_tuser        input      M4     93.516  93.516         1
s_axis_tlast        input      M4     94.620  94.620         1
s_axis_tvalid       input      M4     95.676  95.676         1
s_axis_tready       output     M4     96.780  96.780         1
==================  =========  =====  ======  ======  =====  =====

Supply straps
-------------

The VDD and VSS pins are upright straps, alternating, with a pitch of 21.600 um between straps of one net.

===  =====  ========  =====  ======  =======
net  layer  centre x  width  from y  to y
===  =====  ========  =====  ======  =======
VSS  M9     6.160     1.600  2.151   118.809
VDD  M9     16.960    1.600  2.151   118.809
VSS  M9     27.760    1.600  2.151   118.809
VDD  M9     38.560    1.600  2.151   118.809
VSS  M9     49.360    1.600  2.151   118.809
VDD  M9     60.160    1.600  2.151   118.809
VSS  M9     70.960    1.600  2.151   118.809
VDD  M9     81.760    1.600  2.151   118.809
VSS  M9     92.560    1.600  2.151   118.809
VDD  M9     103.360   1.600  2.151   118.809
VSS  M9     114.160   1.600  2.151   118.809
VDD  M9     124.960   1.600  2.151   118.809
VSS  M9     135.760   1.600  2.151   118.809
VDD  M9     146.560   1.600  2.151   118.809
VSS  M9     157.360   1.600  2.151   118.809
VDD  M9     168.160   1.600  2.151   118.809
VSS  M9     178.960   1.600  2.151   118.809
===  =====  ========  =====  ======  =======
