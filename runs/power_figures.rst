Power figures of the sign-off
=============================

Sign-off run 5 gave 118.8 mW at the typical corner on the workload, and the
README took 102.8 mW of it as the macros' stated 2 to 3 mW each. The 19
macros at the specification's figures come to 42.0 mW (15 at 2 mW and the
four 256 x 128 data macros at 3 mW), so 102.8 mW holds more than those. The
power and IR checks were run again on the layout of commit 97a9269, built by
``make gds``. They ran from a clean copy of that commit, with the
configuration's files pointed at that layout. Its IR sources, written by
``scripts/power_sources.py`` from its DEF, equal the committed ones.

::

   signoff run signoff/yelm_rpe.toml --only power,ir -j 4

Figures
-------

The power check simulates the workload run on the final netlist, annotates
the activity of 100% of 236,768 pins and sums each instance's power at TT in
the func mode with ``clk`` at 1.111 ns. A macro's part comes from its
Liberty view, which is the platform's fakeram view. Each of those views gives
its clock pin an internal energy of 1.345 pJ per rising and per falling edge
and a leakage of 128.9 uW, the same for every size. At 900 MHz this is 2.42 mW a
clock pin. The single-port macros have one clock pin and the regfiles two
(``rclk`` and ``wclk``), so the views give 60.8 mW in all.

The command then adds ``power.macro_mw`` of the locked limits to each macro
instance. These are the specification's figures, 2.0 mW a macro and 3.0 mW
for ``fakeram_256x128``, 42.0 mW in all. Its note says so:

::

   PASS  power        4 of 4 items passed, 264 s
           note: the power of fakeram_256x64, fakeregfile_64x64, fakeram_256x128, fakeram7_256x34,
           fakeregfile_128x64 and 1 more is only what Liberty and power.macro_mw state, if anything,
           so power and IR drop are estimates
   figures: power_mw=118.91

.. list-table::
   :header-rows: 1
   :widths: 24 8 17 17 17 17

   * - macro
     - count
     - Liberty view (mW each)
     - added (mW each)
     - analysed (mW each)
     - specification (mW each)
   * - ``fakeram7_256x34``
     - 4
     - 2.56
     - 2.0
     - 4.56
     - 2
   * - ``fakeram_256x128``
     - 4
     - 2.57
     - 3.0
     - 5.57
     - 3
   * - ``fakeregfile_128x64``
     - 1
     - 4.97
     - 2.0
     - 6.97
     - 2
   * - ``fakeregfile_64x64``
     - 4
     - 4.97
     - 2.0
     - 6.97
     - 2
   * - ``fakeram7_256x32``
     - 4
     - 2.57
     - 2.0
     - 4.57
     - 2
   * - ``fakeram_256x64``
     - 2
     - 2.56
     - 2.0
     - 4.56
     - 2
   * - total
     - 19
     - 60.8
     - 42.0
     - 102.8
     - 42.0

The standard cells draw the remaining 16.1 mW (5.1 mW in the clock tree,
7.4 mW in registers and 3.6 mW in logic). Run 5 split the same way: 16.0 mW
of cells, 60.8 mW of Liberty macro power and 42.0 mW added.

The IR check spreads the same per-instance power as current over the grid,
fed at the 158 crossings per net of ``[power]`` in ``signoff/yelm_rpe.toml``,
where the chip's M8 straps are taken to cross the M7 straps. Each regfile
therefore draws 6.97 mW, and the worst drop of both nets is at the egress
FIFO regfiles under the notch:

::

   PASS  ir           2 of 2 items passed, 402 s
   drop/VDD  2.0754 % (at most 3), 14.5 mV at u_egress_fifo.g_slice[0].u_store.g_64x64.u_macro (173.49, 67.344)
   drop/VSS  2.0637 % (at most 3), 14.4 mV at u_egress_fifo.g_slice[3].u_store.g_64x64.u_macro (195.89, 95.568)

Cause
-----

The specification takes each SRAM as 2 mW, and the 256 x 128 as 3 mW, for
its whole power. The analysis counts the Liberty view's placeholder power and
then adds the specification's figure, so every macro is counted twice. The
correct statement for run 5 is: 118.8 mW in the sign-off's analysis, of which
16.0 mW is standard cells, 60.8 mW is the macros' Liberty views and 42.0 mW
is the specification's macro power added on top, so the macros are counted
twice. With the macros at the specification's figures alone, the block draws
about 58 mW.

The IR drop is pessimistic for the same reason. It passes the 3% limit either
way.

Fix
---

``power.macro_mw`` stands in the locked limits and can't be lowered, so the
Liberty power has to go. The configuration can name each macro's typical view
(``lib`` under ``[[macro]]``), and a copy of the platform's view with its
``internal_power`` groups removed and ``cell_leakage_power`` at 0 leaves the
timing tables as they are. The trial made such copies in its build folder
and named each one for the typical role, in entries of this form:

::

   [[macro]]
   name = "fakeram7_256x34"
   lib = { typical = "build/macro_views/fakeram7_256x34.lib" }
   model = ["macros/fakeram7_256x34.sv"]

and gave:

::

   PASS  power        4 of 4 items passed, 284 s
   figures: power_mw=58.226
   drop/VDD  0.75329 % (at most 3), 5.27 mV at clkbuf_leaf_3__013142_ (166.482, 95.85)
   drop/VSS  1.2613 % (at most 3), 8.83 mV at clkbuf_macro_u_egress_fifo.g_slice[3].u_store.g_64x64.u_macro_rclk (189.108, 107.46)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - platform views
     - views without power
   * - total power
     - 118.9 mW
     - 58.2 mW
   * - macros
     - 102.8 mW
     - 42.1 mW
   * - standard cells
     - 16.1 mW
     - 16.1 mW
   * - IR drop, VDD
     - 2.08% (14.5 mV)
     - 0.75% (5.3 mV)
   * - IR drop, VSS
     - 2.06% (14.4 mV)
     - 1.26% (8.8 mV)

The 0.1 mW above 42.0 mW is switching power on the macro pins' wires, which
the analysis books to the macros.

Not checked
-----------

Only the power and IR checks ran with the copied views. Whether the other
checks (macros, corners, sdc and slack) accept a view named for the typical
role alone, and still apply the 10% derate of a typical-only view, needs a
full run. The macro power itself stays an estimate, since the views carry no
real power tables.
