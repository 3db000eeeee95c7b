Placement to GDS with hold at both corners
==========================================

The layout flow as found went from the placed design to GDS on the SS
libraries alone. Its clock tree stage repaired hold at SS, the router left no
violation, and the flow's own timing on extracted wires read +27.0 ps of setup
slack. Sign-off (``--only slack,clocks,electrical`` on that layout, in
``build/pd/so_base``) passed setup at every corner and failed hold:

.. code-block:: text

   fail hold/func/FF: -0.019006 ns (at least 0), u_mshr.g_slot[0].data_q[340]$_DFF_P_/QN
        to u_data.g_quarter[2].u_ram.u_ram/wd_in[84]; 518 of 18676 endpoints miss
   fail hold/func/TT: -0.005957 ns (at least 0), u_mshr.g_slot[1].data_q[377]$_DFF_P_/QN
        to u_data.g_quarter[2].u_ram.u_ram/wd_in[121]; 53 of 18676 endpoints miss
   fail port_buffers: 70 ports meet logic with no buffer or pad between: axi_rid[2], ...

Most failing ends are the write data pins of the data memories, which are fed
from the miss registers over short wires and ask for about 50 ps of hold. The
repair saw only SS, where these paths met.

The flow now reads the SS and FF views of the cells, and the memories' one view
for both corners, in every stage. Setup is repaired at SS and hold at both
corners, with a margin of 10 ps. The scan enable is left free in the layout
steps, so the shift paths between neighbouring flops get hold repair too,
while each mode's constraints keep it fixed at sign-off. The clock tree is
bounded to 50 ps of skew, and routing got its own global routing stage, whose
database is judged before detailed routing. A stage report now holds setup and
hold slack at each corner, the clock arrival at every register and memory clock
pin, and the worst port register's distance from the mean arrival.

===========================  ==============  ==============
Figure                       As found        Both corners
===========================  ==============  ==============
setup WNS, SS (flow, ps)     +27.0           +39.1
hold WNS, SS (flow, ps)      +12.7           +22.9
hold WNS, FF (flow, ps)      not timed       +7.2
router violations            0               0
cells                        not recorded    59,635
cell area (um2)              not recorded    8,266.7
clk latency, SS (ps)         240 to 291      227 to 269
worst port register offset   not measured    11.2
===========================  ==============  ==============

Both layouts are in ``build/pd`` and were overwritten by later runs. The port
buffers are the subject of ``first_signoff.rst``.
