Partition placement
===================

The first placement of nhc_port (``make place-nhc_port``) closed core_clk at SS with 63.9 ps to spare, and every failing endpoint was a tx_data output against tx_fclk.

.. code-block:: text

   Startpoint: tx_data[21]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
   Endpoint: tx_data[21] (output port clocked by tx_fclk)
        73.6   73.6 v tx_data[21]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        23.9   97.5 ^ _24896_/Y (INVx1_ASAP7_75t_R)
        45.5  165.1 ^ output1609/Y (BUFx2_ASAP7_75t_L)

Cause. With ideal clocks the forwarded clock reaches its pin at 0 ps, while the data leave the scan flop's inverted output through an inverter and the port buffer, about 166 to 175 ps after the edge. The window allows a lag of 40 ps after the 60 ps uncertainty, so every bit failed by about 135 ps. The real forwarded clock runs through a branch that is matched to this delay, and that branch exists only once the tree is built.

Fix. Until the tree is built, the SDC gives tx_fclk the planned branch delay as a clock latency of 125 ps (70 ps clock-to-Q and the 25 ps lead of the branch, plus the 30 ps pin stub). The latency is set only while ``clock_tree_built`` is unset, so sign-off never sees it. The clock-tree stage then builds the branch itself: eight BUFx2 after the forwarding gate.

============== ============= ============= ============= ===========
Run            WNS (ps)      TNS (ps)      Hold (ps)     Utilization
============== ============= ============= ============= ===========
port-place-1   -135.0        -16,062       +9.2          57.5%
port-place-2   -0.8          -0.8          +9.25         57.25%
port-cts-1     +3.2          0             +6.0          63.8%
============== ============= ============= ============= ===========

After the tree, the tx window margins at SS are 12.3 to 37.1 ps on the lag side (limit 40 ps) and 16.4 to 38.9 ps on the lead side (limit 90 ps), over the 139 timed bits. tx_fclk reaches its pin 457.7 ps after the core_clk pin. Bits 134 to 138 are the reserved sideband bits, which are constant and have no timed path.

Not checked in these runs: the FF corner, shift-mode timing after the tree, extracted parasitics, routing. The tree raised utilization from 57.25% to 63.8% (1,367 hold buffers, mostly on scan hops, port inputs and the core_clk to tx_clk paths).

.. image:: nhc_port_cts.png
   :width: 600
