Outline of the requirements restored
====================================

Release 2.2 lays ``nfu_dense`` out again from its RTL, in the outline of
the requirements: 46% starting utilization, 1.3 times as tall as wide, the
die of 152.334 x 197.910 um that releases 1.0 to 1.3 had. Releases 2.0 and
2.1 used an outline of their own at 62%, which the locked limits of the
level now rule out (``die_area_um2`` 30,100 to 30,200 um²). The RTL is that
of release 2.1, with the serial-miss rule folded in from its patch, and
one fix in the register port (design review R66). The floorplan is in
"Arnica-NFU specification", section "Floorplan".

.. image:: outline_restored.png
   :alt: The layout of release 2.2 on the left and that of release 2.1 on the right at the same scale, wires hidden, cells coloured by unit

Release 2.2 on the left, release 2.1 on the right, at the same scale (``make
record-picture``).

Register port after a register reset
------------------------------------

A read of ``ID``, ``CONFIG``, ``CONTROL`` or an unmapped address that came
as the first access after a register reset was acknowledged at once, while
the reload of ``CONFIG`` was still in the crossing, so the core's copy
changed only after ``csr_ack`` had risen. ``nfu_csr_regs`` now holds every access that
it answers alone until the reload has been sent and its handshake has
ended. The reset run's new cases reset the register domain alone under miss
traffic, with each kind of local access as the first access, at seven
phases of ``csr_rst_n`` against ``csr_clk``. On the register port of
release 2.1 they fail (``test=reset``, seed 1):

.. code-block:: text

   ERROR @93821: register reset under misses: 6 of 389 reads of requests accepted after csr_ack with the old ARCACHE and ARPROT (first: CONFIG 36, read of 00, csr_rst_n up 0.3 ns after a csr_clk edge: ray 1794 accepted 0.4 cycles after csr_ack rose, its read has arprot 3 arcache 6, expected 0 and 2)
   test register_reset_reload_config: ... FAILED (1 errors)
   ERROR @107198: register reset under misses: 27 of 222 gaps after csr_ack not as with SERIAL_MISS clear (first: CONFIG b6, read of 00, csr_rst_n up 3.1 ns after a csr_clk edge: ray 2469 accepted 6.9 cycles after csr_ack rose and 12 after ray 2468, expected 2)
   ERROR @107198: register reset under misses: a miss accepted within 8 cycles after csr_ack in only 3 of 24 trials, expected in every trial
   test register_reset_reload_serial: ... FAILED (2 errors)

On the fixed port both pass, with 395 reads of requests accepted after
``csr_ack``, all with ``ARCACHE`` 2 and ``ARPROT`` 0, and 288 gaps of 2
cycles. The stale reads came only for requests accepted within about one
core cycle of ``csr_ack``, because a read leaves a few cycles after its
request is accepted. The serial hold lasted about seven cycles. The ARCACHE
case catches a stale read in 5 or 6 of its 12 trials on the old port, and
the serial case in every trial.

The bench's access-time bounds are now those of the interface: 2
``csr_clk`` cycles for an access answered alone, 8 for one through the core,
and for the first access after a register reset the later of its own bound
and 20 cycles from the rise of ``csr_rst_n``. Over every run the longest
were 0.5, 5.5 and 14.8 cycles. The first access now needs ``clk`` to run,
which the interface states (design review R67).

Floorplan trials
----------------

Trials A to H ran the flow of the head on the netlist of release 2.1's
RTL, and trial I and the head on that of release 2.2. Each slack is the
flow's own at SS, after global routing and at the end of the flow, and the
overflow is in gcell edges after global routing. Every trial that was routed
had no DRC violation.

.. list-table:: Floorplan trials in the core of 723 rows by 2,781 sites
   :header-rows: 1
   :widths: 6 50 12 10 10 12

   * - Trial
     - Change
     - Global routing
     - Overflow
     - End
     - Result
   * - A
     - The arrangement of release 2.1 in the larger core: group flush
       west, 16 um channels open over their top 40 um, AXI controls among
       the low read data over channel A
     - -8.8
     - 11
     - -10.2
     - rejected
   * - B
     - A with the group 19.9 um east and the AXI controls over the west
       strip at the north-west corner
     - -12.0
     - 34
     - not run
     - rejected
   * - C
     - A with the tag column 10 um west, where it stood against channel A
       in release 2.1
     - -41.0
     - 7
     - -33.5
     - rejected
   * - E
     - The floorplan of release 1.3: group centred, 20 um channels blocked
       over their whole height, read data over 0.14 to 0.87 of the north
       edge, east pins over 0.01 to 0.99, park at 20, 20 um
     - -13.9
     - 435
     - -1.5
     - rejected
   * - F
     - E with each half of the read data over its channel and 9 um beyond
     - +14.7
     - 1,221
     - +9.5
     - rejected
   * - G
     - F with the triangle pins over 0.01 to 0.45 of the east edge and the
       box pins over 0.45 to 0.77
     - -2.9
     - 295
     - +2.7
     - rejected
   * - H
     - G with each channel open over its top 40 um for the fill buffer
     - -0.4
     - 15
     - +5.0
     - kept
   * - Head
     - H on the RTL of release 2.2
     - +3.0
     - 53
     - +7.9
     - record run
   * - I
     - The head with the triangle pins over 0.01 to 0.58 and the box pins
       over 0.58 to 0.99 (design review R69)
     - -18.3
     - 11
     - -14.2
     - rejected

In trial A every failing path ran from ``axi_rid`` into the miss entries
(``u_mshr.dropped_beat``, ``axi_rready``, ``write_slot``, ``occupied``,
``error_beat`` and the slot clock gates). The AXI pins are at the north
edge and the data macros are 84 um tall, so these inputs come down a
channel before they reach any logic. In the taller core the miss logic sat
beside the tag column, 20 um further below the macros than in release 2.1,
and the path from ``axi_rid[0]`` reached ``dropped_beat`` 9.8 ps late after
the ECO stage (report lines, with the cells' places from the database
added):

.. code-block:: text

   480.0  762.4 ^ input external delay
    10.7  783.6 v rebuffer3924/Y (INVx8_ASAP7_75t_SL)         at 31.1, 196.0 um
    21.2  804.8 ^ rebuffer3925/Y (INVx8_ASAP7_75t_SL)         at 30.7, 153.1 um
    37.6  842.4 ^ port_buffer515/Y (BUFx4_ASAP7_75t_SL)       at 30.9,  94.0 um
   ...
     9.4 1035.3 ^ remap4393/Y (NOR2x1_ASAP7_75t_SL)
                -9.8   slack (VIOLATED)

Moving the AXI controls over a free west strip (B) did not bring the miss
logic up. Moving the tag column west (C) pulled the miss logic away from
the fill buffer, and the enables of the slot clock gates at the channel
tops then ran down to it and back, 33.5 ps late.

The floorplan of release 1.3 (E) put the miss logic beside the west strip
and met the AXI paths within 1.5 ps, but its read data pins over the macros
had to jog sideways to the channels along the north edge, which overflowed
435 edges there. With the read data over the channels (F) the north edge
cleared, but 1,221 edges overflowed in the east strip and over D3, where the
triangle and box outputs met. Putting the triangle pins beside the gather
(G), as in release 2.0, left 295 edges over D3. Those were read data nets
of channel B running east to fill-buffer flops in the east strip, because
the fully blocked channels had no room for them. Opening the channel tops
again (H) took them back, left 15 edges and ended at +5.0 ps. Sign-off's
timing on trial G gave +3.7 ps of setup and +7.2 ps of hold, 1.0 ps above
the flow's own figure.

On the RTL of release 2.2 the same floorplan overflowed 53 edges after
global routing, 45 of them within 15 um of the east edge in the triangle
span (design review R69). Spreading the east pins over the whole edge (I)
brought that to 11, but the placement moved and the AXI ID paths missed by
14.2 ps, so the spans stay. The detailed route of the head has no
violation.

The fill buffer has 947 of its 1,024 flops in the channel tops. 56 flops of
D3's quarter stand just east of D3 and the rest in the west strip and the
blocked parts (design review R71).

Record run
----------

The whole ``make signoff`` on the working tree of d0b52d3 ended in
``SIGNOFF PASS nfu_dense: 30 passed`` and ``make checks`` passed after it,
in 42 min 12 s on four threads. The record run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of be3f401 with ``build/``
linked to an empty folder and only ``PATH`` and ``HOME`` in its
environment (``HOME`` a scratch folder that held only the history file that
the synthesis shell of the CI run before it had left), ended in::

   SIGNOFF PASS nfu_dense: 30 passed; not applicable: frozen, antenna, levels, record

and ``make checks`` passed after it, in 48 min 11 s. It rebuilt the same
``final.def`` (bcd41bab...) and the same views, and wrote the same figures
to ``runs/signoff.csv`` (95bc1b2). The sign-off figures below come from it.
The views of the hand-off, which the repository does not keep, have these
checksums:

.. code-block:: text

   95d3ca55535e56c337d9f071231523ec69ac7e3c308e634802a887a61a9850ca  nfu.gds
   52e8262fb50785c731f659bfa84083b7e549bde66e9ebb045b51513b5810987d  nfu.v
   4b60f5228f9d89d9aa129d43e11bc6a6d4211856b30b9811e11582931777c18b  nfu.spef

The slack and IR checks' lines:

.. code-block:: text

   setup/func/SS   0.008296 ns (at least 0), axi_rvalid to u_mshr.occupied[1]$_SDFF_PP0_/D
   hold/func/SS    0.024073 ns (at least 0), u_tri_gather.tri_vertex[468]$_DFF_P_/QN to u_tri_gather.tri_vertex[492]$_DFF_P_/SI
   hold/func/FF    0.003785 ns (at least 0), u_ctrl.s1_line[30]$_DFF_P_/QN to u_park.u_ram.u_ram/wdata_in[42]
   drop/VDD        1.6735 % (at most 2), 10.5 mV at u_tag.g_way[2].u_ram.u_ram (43.819, 86.448)
   drop/VSS        1.2227 % (at most 2), 7.7 mV at u_tag.g_way[0].u_ram.u_ram (43.819, 71.664)

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - Die
     - 152.334 x 197.910 um, 30,148.4 um²
     - 132.408 x 171.990 um, 22,772.9 um²
   * - Starting utilization
     - 46.35%
     - 61.49%
   * - Setup at SS, ``func`` and ``shift``
     - +8.3 ps, +557.4 ps
     - +4.9 ps, +580.5 ps
   * - Hold at SS, TT and FF
     - +24.1, +13.2, +3.8 ps
     - +24.7, +15.1, +5.2 ps
   * - Clock insertion at SS and FF
     - 216.2 to 296.3 ps, 127.9 to 169.7 ps
     - 230.7 to 300.4 ps, 132.7 to 174.6 ps
   * - Clock skew at SS and FF
     - 43.9 ps, 22.8 ps
     - 31.9 ps, 19.0 ps
   * - Port registers from the mean arrival, SS and FF
     - 13.3 ps, 8.1 ps
     - 16.6 ps, 11.6 ps
   * - Static IR drop, VDD and VSS
     - 1.67%, 1.22%
     - 1.49%, 1.74%
   * - Standard-cell power at SS
     - 16.30 mW
     - 16.18 mW
   * - Placed cells, spare cells, hold buffers
     - 53,188, 700, 1,779
     - 53,437, 560, 2,051
   * - SLVT share
     - 6.4%
     - 6.5%
   * - Wire
     - 462,865 um
     - 440,774 um
   * - Testbench: hit latency alone and with 16 reads outstanding, node cycles, triangles a cycle
     - 8, 8, 2.00, 4.00
     - 8, 8, 2.00, 4.00
   * - Coverage, lines and branches
     - 908 of 908, 308 of 308
     - 909 of 909, 308 of 308
   * - Sign-off mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The release 2.1 column comes from its record run (runs record "Metal-only
fix of release 2.1"). The hold slack at FF is again at the park memory's
inputs, 1.4 ps less than in release 2.1. The three surviving sign-off
mutants are those that "Arnica-NFU specification", section
"Verification", lists. The hand-written mutants (``make -f
scripts/mutants.mk hand-mutants``) give 19 mutants, 17 killed and 2 listed
as equivalent.

Release run
-----------

Release 2.2 is commit 937283b. ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of it, with ``build/`` linked to an empty folder, nothing
pending, an empty ``HOME`` and only ``PATH`` in its environment, ended in::

   SIGNOFF PASS nfu_dense: 31 passed; not applicable: frozen, antenna, levels

with ``lock``, ``rebuilt`` (6 views) and ``record`` (23 figures) judged, and
``make checks`` passed after it, in 47 min 49 s. It rebuilt ``final.def``
(bcd41bab...) and every hand-off view with the checksums of the record run.
``.ci/run`` on a clean clone of the same commit, with an empty ``HOME`` and
only ``PATH``, passed in 7 min 42 s beside it.

Not checked
-----------

- The 53 overflowing edges after global routing were not removed. The
  detailed route closed them without a violation.
- The memories have typical timing views only, so paths through them are
  estimates.
- Release 2.1's layout and its metal-only stage are no longer built at the
  head. They run at d8a6838.
