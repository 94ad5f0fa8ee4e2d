Tile placement: feature fan-out
===============================

The first placement of kpn_gen missed setup at SS by 130 ps, with 302
failing endpoints. Every worst path started at the one feature register of
the projection and ended at a multiplier product register::

  setup_wns_ss_ps -130.0
  setup_tns_ss_ps -12497.7
  worst_path_1 -130.0 ps, depth 22, projection.direct.factor[3]_reg/QN -> projection.product[1][15]_reg/D

Each bit of that register drives the partial products of all 25 multipliers,
about 200 gate inputs, across the tile. The RTL now gives each multiplier
its own kept copy of the feature. Synthesis merged the copies back into one
flop until a rule was added that keeps every flop whose register the RTL
marks with keep.

.. list-table::
   :header-rows: 1

   * - Run
     - Flops
     - WNS at SS
     - TNS at SS
     - Failing endpoints
   * - shared feature register
     - 4,819
     - -130.0 ps
     - -12,497.7 ps
     - 302
   * - a copy per multiplier
     - 5,011
     - -4.1 ps
     - -10.6 ps
     - 5

The remaining five endpoints are projection and exponent-lane multipliers,
within the placement target of -42 ps. Hold and the fast corner were not
judged at this stage.
