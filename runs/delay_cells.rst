Delay cells for hold repair alone
=================================

Release 1.1 freed the LVT delay cells ``HB1xp67`` to ``HB4xp67`` for hold
repair, but the bar was lifted for every repair, so design and setup repair
could use them as buffers. Design repair put one on ``rst_n`` as a slew
buffer, the leakage recovery moved it to RVT, and the reset's recovery
slack at SS fell from 875.5 ps (release 1.0) to 778.8 ps. The delay cells
of the 1.1 layout, by the name that each repair gives its cells:

.. code-block:: text

   grep -o "HB[1-4]xp67_ASAP7_75t_[LRS]* [^ ]*" build/nfu/final.v   (release 1.1)
      1575 hold
       860 rebuffer
         2 load_slew

So 862 delay cells stood on paths as setup or slew buffers, where a buffer
of the same drive is faster.

Fix
---

The constraints reader now bars the delay cells with the other cells kept
out of the layout, and ``repair_hold`` in ``flow/load.tcl`` lifts the bar
for the hold repairs of the clock tree, global routing and ECO stages alone,
and sets it again. Setup and design repair, the ECO's included, see the
delay cells as barred.

The leakage recovery still moved the two buffers that design repair put on
``rst_n`` (a ``BUFx2`` for slew and the ``BUFx4`` port buffer) to RVT, since
the reset's bound of one period leaves them hundreds of picoseconds of
slack. The integrated trial layout at 833 ps read, on sign-off's SS
parasitics:

.. code-block:: text

   rst_n (in)                                   7.1    7.1 ^
   load_slew4485/Y (BUFx2_ASAP7_75t_R)         37.2   44.3 ^
   port_buffer571/Y (BUFx4_ASAP7_75t_R)        49.3   93.7 ^
   u_reset_sync.hold_stage2$_DFF_PN0_/RESETN    4.4   98.0 ^
   library recovery time                       22.2
   slack (MET)                                757.2

The recovery now also keeps the cells between the reset ports and the
port-hold flops in their flavour, as it keeps the port-hold flops. On the
release layout (runs record "Release 1.2"), timed the same way:

.. code-block:: text

   rst_n (in)                                   4.8    4.8 ^
   load_slew4457/Y (BUFx2_ASAP7_75t_L)         32.0   36.8 ^
   port_buffer571/Y (BUFx4_ASAP7_75t_SL)       33.0   69.8 ^
   u_reset_sync.hold_stage1$_DFF_PN0_/RESETN    2.1   71.8 ^
   library recovery time                       22.0
   slack (MET)                                783.2

The block's share of the reset's bound fell from 110.2 ps in release 1.1
to 71.8 ps. The slew buffer stays, because the port sits on the south edge
and the port-hold flops 69 um north of it.

On that trial layout no delay cell stood anywhere but in a hold buffer:

.. code-block:: text

   grep -o "HB[1-4]xp67_ASAP7_75t_[LRS]* [^ ]*" build/g_e/final.v
       660 hold
