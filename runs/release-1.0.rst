release-1.0: sign-off of both levels at commit b972e8a
======================================================

Release 1.0 is commit b972e8a. Its sign-off was run in a clean clone of that
commit, with an empty build folder, and then on the same build with an empty
HOME::

    make signoff THREADS=8 SIGNOFF_JOBS=8
    signoff run signoff/port_engine.toml --release -j 6 --out build/signoff/port_engine_release
    signoff run signoff/ntg_top.toml --release -j 6 --out build/signoff/ntg_top_release
    make handoff

Every stage of both levels ran, from synthesis to GDS, in 3 h 20 min to the
top's sign-off verdict. The build gives what runs signoff-7 (the partition)
and trial-20 (the top with its diode stage) recorded: the same slack at every
stage that those records show, to the picosecond, and the same 96 diodes in
the top's last stage.
``.ci/run`` passed on a clean clone of b972e8a with an empty HOME (16 min).

Verdicts
--------

::

    SIGNOFF PASS port_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntg_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``--release`` runs:

::

    SIGNOFF PASS port_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntg_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks in ``make signoff``:

::

    FLAT func slow_1p08V_125C setup 0.562 ns (TNS 0.000) hold 0.066 ns (TNS 0.000), 2281 unannotated drivers
    FLAT PASS func slow_1p08V_125C
    FLAT func fast_1p32V_m40C setup 3.518 ns (TNS 0.000) hold 0.073 ns (TNS 0.000), 2281 unannotated drivers
    FLAT PASS func fast_1p32V_m40C
    FLAT PASS shift slow_1p08V_125C
    FLAT PASS shift fast_1p32V_m40C
    BOUNDARY func slow_1p08V_125C setup: 1076 pins, worst difference +0.362 ns (u_port3/cpl_out_data[18]), 0 above the 0.400 ns margin
    BOUNDARY func slow_1p08V_125C hold: 1076 pins, worst difference +0.034 ns (u_port1/cfg_rdata[6]), 0 above the 0.040 ns margin
    BOUNDARY func slow_1p08V_125C: 0 pin checks timed flat only, 0 through the views only
    BOUNDARY PASS func slow_1p08V_125C
    BOUNDARY PASS func fast_1p32V_m40C
    BOUNDARY PASS shift slow_1p08V_125C
    BOUNDARY PASS shift fast_1p32V_m40C
    FOUR STATE PASS after 2791 cycles
    SCAN SHIFT PASS, 8 chains of 853 853 853 853 853 853 853 846 flops, 918 shifts
    SCAN SHIFT PASS, 8 chains of 4037 4037 4037 4038 4037 4037 4037 4010 flops, 4103 shifts
    check_trunks: all passed
    check_trunks: all passed
    ANTENNA PASS port_engine: no gate over the limit in the stricter deck
    ANTENNA FAIL ntg_top: 4 gate shapes over the limit, worst ratio 366.9
    check_floorplan port_engine: all passed
    check_floorplan ntg_top: all passed
    make signoff: failed: check-antennas

The flat timing script prints the clock spreads at slow (latest edges): the
top's ``clk`` registers 2.511 to 3.079 ns (0.568 ns, 4,894 registers),
``aclk`` with the ``clk`` registers that it talks to 0.488 ns, and each
partition's facing registers with the top's 0.471 to 0.520 ns.

``make handoff`` on the same build wrote both levels' views and read them
back (``HANDOFF READ BACK: every view loaded``, ``ntg_top.cdl loaded``); its
reports give the sign-off slack at slow in both modes (top +0.562 / +0.066 ns,
partition +0.299 / +0.096 ns).

Figures
-------

=======================================  ===============  ===============
Sign-off figure                          port_engine      ntg_top
=======================================  ===============  ===============
Setup slack, slow, func (ns)             +0.299           +0.562
Hold slack, worst mode and corner (ns)   +0.083           +0.066
Mean clock arrival at slow (ns)          1.410            2.502 (``clk``), 2.436 (``aclk``)
Synthesized cells                        30,849           18,370
Placed cells                             38,441           27,581
Cell area (um2)                          786,951          596,372
Utilization                              56.5%            85.1%
Wire length (m)                          3.28             3.65
Power (mW)                               32.1             151.0 with the partitions
Static IR drop                           0.05%            0.09%
Coverage, lines / branches               99.6% / 98.4%    99.6% / 98.8%
Mutants caught, all / control            26 of 30 / 90%   28 of 30 / 85%
Timed endpoints                          41,962           31,666
=======================================  ===============  ===============

The top's own ``clk`` registers spread 0.568 ns at slow in flat timing
(latest edges, 4,894 registers), against the plan's target of 0.30 ns. The
diode stage placed 96 diodes and left no router violation; final slack is
that of signoff-7's top to the picosecond.

Hand-off reports
----------------

The head of two of the hand-off timing reports, made in ``sta`` from the
handed-off netlist, SDC and SPEF:

::

    ntg_top timing, mode func, corner slow_1p08V_125C, with the sign-off parasitics

    Netlist      ntg_top.v
    Constraints  ntg_top.func.slow_1p08V_125C.sdc
    Parasitics   ntg_top_slow_1p08V_125C.spef
    Cell views   sg13g2_stdcell_slow_1p08V_125C.lib
                 RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
                 RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
                 RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
                 port_engine_slow_1p08V_125C.lib

    Derates and uncertainty, as the SDC sets them:
      set_clock_uncertainty -setup 0.3000 clk
      set_clock_uncertainty -hold 0.0500 clk
      set_clock_uncertainty -setup 0.6000 aclk
      set_clock_uncertainty -hold 0.0500 aclk
      set_timing_derate -cell_delay -early 0.9500
      set_timing_derate -net_delay -early 0.9500
      set_timing_derate -cell_delay -late 1.1340
      set_timing_derate -cell_check -late 1.1340
      set_timing_derate -net_delay -late 1.0500

    Found 157 unannotated drivers.
    Found 0 partially unannotated drivers.

    Check    WNS (ns)   TNS (ns)  Violating endpoints
    setup       0.562      0.000                    0
    hold        0.066      0.000                    0

::

    port_engine timing, mode func, corner fast_1p32V_m40C, with the sign-off parasitics

    Netlist      port_engine.v
    Constraints  port_engine.func.fast_1p32V_m40C.sdc
    Parasitics   port_engine_fast_1p32V_m40C.spef
    Cell views   sg13g2_stdcell_fast_1p32V_m40C.lib
                 RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
                 RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
                 RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

    Derates and uncertainty, as the SDC sets them:
      set_clock_uncertainty -setup 0.3000 clk
      set_clock_uncertainty -hold 0.0500 clk
      set_timing_derate -early 0.9500
      set_timing_derate -late 1.0500

    Found 533 unannotated drivers.
    Found 0 partially unannotated drivers.

    Check    WNS (ns)   TNS (ns)  Violating endpoints
    setup       1.788      0.000                    0
    hold        0.064      0.000                    0

Open
----

``antenna_strict`` stays in ``signoff/pending`` (4 gate shapes over the limit of 200 at Metal4 and above, at 366.9 behind u_port2's ``cfg_wdata[4]`` and 200.1 on the D input of ``u_timecode.recv_value_q[15]``). Nothing else
is open in the pending list.

.. figure:: images/release-1.0_ntg_top_routed.png

   The top's final GDS, Metal1 to Metal5 without the grid
   (flow/scripts/gds_image.py, grid=no).
