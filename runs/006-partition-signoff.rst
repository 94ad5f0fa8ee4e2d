Routed partitions and their sign-off runs
=========================================

Both partitions now run from the netlist to GDS in make (``make final-app``,
``make final-gen``): clock tree, routing with fill, an ECO stage on the
routed database, the final database with its parasitics, GDS and views.
The application was signed off at commit 4992a8f with the routes that the
commits up to 0764bd7 produce (``make final-app NUM_THREADS=4
ROUTE_THREADS=5``).

.. image:: ../doc/images/kpn_app_final.png
   :width: 160

What changed on the way
-----------------------

A trial route of each partition and a full sign-off run of the trial
application found five faults, each mended in the flow or the RTL before
the runs below:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Finding
     - Cause
     - Fix
   * - ``DRT-0255``, no access to memory pins
     - the memories' pins sat off the M4 tracks
     - memories step by rows until their pins sit on tracks
   * - setup -28.9 ps at SS on the kernel FIFO's gate enables
     - enables decoded from ``krd_west_kernel_valid``, late in the cycle
     - the entry at the write pointer loads while free; enables from flops
   * - 1,466 spare supply pins on no net (grid, ir)
     - ``global_connect`` passes over dont_touch instances
     - flag lifted around it in the final stage; the stage stops on a loose pin
   * - setup -36.3 ps at global route from ``luma_valid``
     - the port's only buffer lay 100 um inside (90 ps, 160 ps of slew)
     - input buffers pulled beside their ports; full global route after repair (``GRT-0228``)
   * - the flow's final report 44 ps kinder than sign-off
     - extraction alone does not reach the timer
     - parasitics read back per corner, constraints read in between

The final figures of the application, from its own report and from
sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS at SS
     - +9.4 ps
     - +6.0 ps
   * - Hold WNS at FF
     - +3.9 ps
     - +3.2 ps
   * - Insertion at SS / TT / FF
     - 202.8 / 161.5 / 140.9 ps
     - 202.8 ps (latency), 33.3 ps skew
   * - Memories ahead of the registers at TT
     - 50.3 to 72.1 ps
     -
   * - Utilization
     - 52.08%
     - 52.08%
   * - Hold buffers, threshold swaps
     - 2,671, 65
     -
   * - Router violations
     - 0
     - routing and DRC pass
   * - Power, static drop
     -
     - 33.4 mW (21.4 mW in the memories), 0.52% (3.6 mV)

The drop is measured with the partition fed only at the 282 points a net
where the top's M7 straps cross its M6 pins (``signoff/kpn_app.power.toml``).

Sign-off verdict::

  SIGNOFF PASS kpn_app: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The die grew from 63.94 to 64.37 um in width, since the floorplan sizes the
core from the synthesized cell area for 52% and the kernel FIFO change
added 31 cells. The first record of ``runs/signoff.csv`` comes from this run.

Hold at routing
---------------

The ECO stage (``flow/route/eco.tcl``) times the routed database on its
extracted parasitics, one corner a session as sign-off does, and swaps
threshold flavours where setup or hold misses by the margin of 5 ps,
without moving a wire. On the application it took hold at FF from +0.3 to
+3.9 ps (under the 5 ps margin before) for 65 swaps, and setup at SS from
+10.3 to +9.4 ps.
