.. ======================================================================
.. placement.rst  Crossing exceptions lost in the scan swap
.. ======================================================================

==============================
Placement: Crossing Exceptions
==============================

The first placement of the full design (run place-sdc) reported a worst
setup slack of -3.35 ns. Every one of the ten worst paths crossed from
``clk`` to ``ring_clk``:

.. code-block:: text

   Startpoint: u_reg_block.ack_status[0]$_SDFFE_PP0P_ (clocked by clk)
   Endpoint:   u_ring_node.packet_data[31]$_DFFE_PP_ (clocked by ring_clk)
   -3.346   slack (VIOLATED)

The log showed the cause:

.. code-block:: text

   [WARNING STA-3294] set_max_delay -from {clock clk} -to {...} is dropped:
   pin u_ring_node.u_ack_sync.stage1$_DFF_PP0_/D is gone

The constraints are read with the floorplan, and the scan swap then
replaces every register, so the bounded crossing endpoints no longer
existed and the crossings were timed as ordinary paths. The placement
script now reads the constraints again after the swap and the stitch. The
same run also showed every scan port timed against ``ring_clk``, which the
constraints now split (chains 0 to 15 on ``clk``, chain 16 on
``ring_clk``).

==========================  ===========  ==========
Figure                      place-sdc    place-l6
==========================  ===========  ==========
Worst setup slack, ns       -3.346       +0.633
Setup TNS, ns               --           0
Worst hold slack, ns        --           +0.003
==========================  ===========  ==========

The region densities of place-l6 are 36.5% to 65.5% (access strip
65.5% and west strip 63.5% are the highest), against 65% and 55% around
the reciprocal and the sequencer (49.9%). The die (2,697.2 x 2,024.6 um)
is set by the macro arrangement, which gives 52.8% starting utilization
on the post-scan cell area against the 54% target, after the strips were
narrowed. Repair and the scan enable tree then raise the access strip
over its limit. Clock-tree and routed timing were not reached in this
run.
