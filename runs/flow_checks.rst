Flow checks on bad inputs
=========================

1. Checks
---------

The slice flow stops, with a line starting ``FLOW-ERROR`` and a non-zero exit
from make, on each of the conditions below. Each was seen to fail once on a
bad input made for the purpose, and the flow was then run again on the
committed files.

==============================  ===================  ======================================
Condition                       Stage                Check
==============================  ===================  ======================================
Constraint matching nothing     every stage with     object queries replaced while the SDC
                                timing               is read (``read_constraints``)
Unconstrained endpoint          placement            ``check_setup`` with unconstrained
                                                     endpoints, loops and clocks
Illegal macro placement         floorplan and        ``check_macros``: fixed, inside the
                                placement            core, on grid, no overlap, allowed
                                                     orientation, pins on their tracks
Unconnected supply              power grid and       ``check_supplies``: every supply pin
                                placement            on its net, ``check_power_grid``
==============================  ===================  ======================================

2. Bad inputs and what the flow printed
---------------------------------------

A constraint that names a missing port. A copy of the slice constraints under
``build/demo/unmatched/`` had ``err`` renamed to ``error_flag`` in its output
delay, and ``make place-slice SLICE_SDC=build/demo/unmatched/flow.sdc`` stopped
after 8 s:

::

  [WARNING STA-0366] port 'error_flag' not found.
  FLOW-ERROR constraint matches nothing: get_ports error_flag

An unconstrained output. A second copy had both output delays of ``err``
removed. The same target ran through placement and stopped at its checks:

::

  Warning: There is 1 unconstrained endpoint.
    err
  FLOW-ERROR check_setup found 2 lines of problems, see build/hxm_slice/check_setup.rpt

The message has since been reworded to name the first problem line.

An illegal macro placement. With ``bank_orients`` set to ``{R0 MY R0 R180}``
in ``flow/hxm_slice/setup.tcl``, ``make floorplan-slice`` stopped:

::

  u_pipe.g_bank\[0\].u_bank.g_macro\[3\].u_sram.u_macro is R180, allowed R0 MY
  u_pipe.g_bank\[1\].u_bank.g_macro\[3\].u_sram.u_macro is R180, allowed R0 MY
  FLOW-ERROR illegal macro placement: 2 problems

A bank block pushed out of the core (south band 100 um) is refused earlier, by
``place_macro`` itself (``MPL-0034 ... outside of the core``).

An unconnected supply. With the macro grid left out of
``flow/hxm_slice/pdn.tcl``, ``make pdn-slice`` stopped:

::

  [WARNING PSM-0039] Unconnected instance u_cfg.u_table.u_macro/VDD at location (63.040um, 23.328um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  FLOW-ERROR power grid of VDD: PSM-0069

With the macro grid defined but its M4 to M5 connection removed, ``pdngen``
stops by itself (``PDN-0233 Failed to generate full power grid``).

3. Floorplan check
------------------

``make check-floorplan`` failed on the real slice on utilization (61.1%
placed against 53%) while the slice had its planned 126 x 164 um outline, and
passes on the 139.968 x 181.44 um outline. ``make check-floorplan-faults``,
run in CI, damages a copy of the placed slice once for each item with
``tests/cases/floorplan_faults.tcl`` and requires the check to exit non-zero
with that item failing. Its output on run slice-07:

::

  fault outline: FAIL outline                140.400 x 181.440 um (setup 139.968 x 181.440)
  fault utilization: FAIL utilization            55.0% placed, limit 53.0% (cells 7630 um2, ...)
  fault keep-outs: FAIL keep-outs              1 cells inside 1.51/1.08 um halos of 9 macros
  fault pin-sides: FAIL pin-sides              1 of 955 pins off their edge {core_psum_valid on north, expected south}
  fault routing-layers: FAIL routing-layers         signal up to M6 (limit M6), 1 pins above it, ...
  fault macro-orientation: FAIL macro-orientation      9 macros {3 bank rows} {bank row MX} ...
  fault scan-swap: FAIL scan-swap              7220 scan flops, 0 plain flops left, 1 with SE off scan_en
  fault scan-chains: FAIL scan-chains            ... scan_out[1]<-:997 ... (6412 of 7220 flops)

The cluster check's channel bound was seen to fail once by hand, on a copy
of run top-07 with ``u_slice1`` moved 0.432 um east:

::

  FAIL macro-orientation      8 macros {channel 12.096 um} {channel 11.232 um}
  check_floorplan: 1 checks failed

The cluster's other items were not run on damaged databases.

4. Not checked
--------------

The cluster flow runs the same checks, but no bad input was tried on it.
