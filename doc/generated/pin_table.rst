Pin map
=======

Signal pins by edge of the die (168.480 x 112.320 um), from build/flow/results/asap7/potoroo_dnr/base/6_final.odb. Positions are pin centres in um, along x on the north and south edges and along y on the east and west edges.

North
-----

===================  =========  =====  =======  =======  =====  =====
pins                 direction  layer  from     to       pitch  count
===================  =========  =====  =======  =======  =====  =====
core_rst_n           input      M5     105.996  105.996         1
ring_rst_n           input      M5     107.532  107.532         1
ring_clk             input      M5     109.020  109.020         1
ring_in_valid        input      M5     110.556  110.556         1
ring_in_data[0:15]   input      M5     112.044  134.748  1.514  16
ring_out_valid       output     M5     136.284  136.284         1
ring_out_data[0:15]  output     M5     137.772  160.476  1.514  16
===================  =========  =====  =======  =======  =====  =====

East
----

==================  =========  =====  ======  ======  =====  =====
pins                direction  layer  from    to      pitch  count
==================  =========  =====  ======  ======  =====  =====
m_axis_tdata[0:47]  output     M4     28.092  79.836  1.101  48
m_axis_tuser        output     M4     80.940  80.940         1
m_axis_tlast        output     M4     82.044  82.044         1
m_axis_tvalid       output     M4     83.148  83.148         1
m_axis_tready       input      M4     84.252  84.252         1
==================  =========  =====  ======  ======  =====  =====

South
-----

==============  =========  =====  =======  =======  =====  =====
pins            direction  layer  from     to       pitch  count
==============  =========  =====  =======  =======  =====  =====
scan_en         input      M5     3.996    3.996           1
scan_in[0:15]   input      M5     8.700    149.772  9.405  16
scan_out[0:15]  output     M5     13.404   154.476  9.405  16
core_clk        input      M5     162.492  162.492         1
==============  =========  =====  =======  =======  =====  =====

West
----

==================  =========  =====  ======  ======  =====  =====
pins                direction  layer  from    to      pitch  count
==================  =========  =====  ======  ======  =====  =====
s_axis_tdata[0:63]  input      M4     22.476  85.836  1.006  64
s_axis_tuser        input      M4     86.844  86.844         1
s_axis_tlast        input      M4     87.852  87.852         1
s_axis_tvalid       input      M4     88.860  88.860         1
s_axis_tready       output     M4     89.868  89.868         1
==================  =========  =====  ======  ======  =====  =====

Supply straps
-------------

The VDD and VSS pins are upright straps, alternating, with a pitch of 21.600 um between straps of one net.

===  =====  ========  =====  ======  =======
net  layer  centre x  width  from y  to y
===  =====  ========  =====  ======  =======
VSS  M9     6.160     1.600  2.151   110.169
VDD  M9     16.960    1.600  2.151   110.169
VSS  M9     27.760    1.600  2.151   110.169
VDD  M9     38.560    1.600  2.151   110.169
VSS  M9     49.360    1.600  2.151   110.169
VDD  M9     60.160    1.600  2.151   110.169
VSS  M9     70.960    1.600  2.151   110.169
VDD  M9     81.760    1.600  2.151   110.169
VSS  M9     92.560    1.600  2.151   110.169
VDD  M9     103.360   1.600  2.151   110.169
VSS  M9     114.160   1.600  2.151   110.169
VDD  M9     124.960   1.600  2.151   110.169
VSS  M9     135.760   1.600  2.151   110.169
VDD  M9     146.560   1.600  2.151   110.169
VSS  M9     157.360   1.600  2.151   110.169
===  =====  ========  =====  ======  =======
