Spare cells
===========

Spare groups are inserted after global placement and before scan
stitching. Each group holds one cell of every kind that the two respins
need (XOR2, XNOR2, AND2, NAND2, NOR2, OR2, INV, AO21, OA21), an SDFH spare
flop on its domain's clock and scan chain, and a tie for the gate inputs.
The grid pitch starts at 25 um times the square root of two and shrinks
until no group needs more than two units, which keeps a 5 um margin under
the 30 um rule for spread and legalization. Insertion aims at 2.5% of the
cell area, so that 2% still holds after the tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare area
     - Share
     - Farthest cell
     - WNS at SS before, after
   * - kpn_gen
     - 64
     - 139.0 um2
     - 2.56%
     - 12.8 um
     - -4.3, -5.3 ps
   * - kpn_app
     - 37
     - 83.8 um2
     - 2.53%
     - 14.4 um
     - +14.1, +14.4 ps
   * - kpn_top
     - 62
     - 80.1 um2
     - 7.16%
     - 23.6 um
     - -11.6, -11.1 ps

The top's share is set by the 30 um rule across a die that the partitions
mostly cover. Two of its spare flops are on pclk, among the APB flops. The
larger groups sit beside ``kpn_app_clamp`` and beside the status holding
flop. The changes in slack are within placement noise. The check ran on the
placed databases only, since no level is routed yet.
