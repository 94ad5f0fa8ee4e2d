Top placement: late luma TVALID
===============================

The first placement of kpn_top missed setup at SS by 77.8 ps on 40
endpoints, all from ``s_axis_luma_tvalid`` into the luma stage's counters::

  worst_path_1 -77.8 ps, depth 10, s_axis_luma_tvalid -> u_luma.row[11]_reg/D

The input arrives 380 ps into the cycle. The path crossed 120 ps of wire
from the west pin and then the accept gate, four OR gates of the row
counter's carry chain, an XOR and an AND: synthesis had turned the
counter's enable into its carry-in. The luma stage now forms the next
state for a taken beat and for none, and a module that synthesis keeps
whole (``kpn_top_take``) selects between them with the accept.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS
     - TNS at SS
     - Failing endpoints
   * - enable folded into the counters
     - -77.8 ps
     - -936.8 ps
     - 40
   * - late select
     - -11.6 ps
     - -320.8 ps
     - 49

The remaining paths are the same select driving 49 registers through a
buffer tree, within the placement target of -42 ps. Placing the luma stage
beside its pins, as the plan asks, was not tried yet.
