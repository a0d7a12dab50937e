Top: the flow's checks on bad inputs
=====================================

Each check in the top's flow scripts was run once on an input that must make
it fail. The inputs are in ``tests/cases/top_flow`` and ``make
test-top-checks`` runs them, each in a folder of its own under
``build/rop_top/cases``, and passes only if every case stops with its own
message. The floorplan cases use a small slice abstract and a top netlist of
ports and macros only, so they run in seconds.

=================== ========= ======== ================================================
Case                Stage     Message  What was wrong
=================== ========= ======== ================================================
open_abstract       floorplan FLW-0410 slice abstract without an M3 obstruction
three_slices        floorplan FLW-0411 netlist without ``u_slice3``
two_srams           floorplan FLW-0412 netlist with one data SRAM
missing_port        floorplan FLW-0413 pin list names a port the netlist lacks
tall_slice          floorplan FLW-0414 slice too tall to leave room for the SRAMs
unplaced_port       floorplan FLW-0415 a port that no pin list names
missing_views       floorplan FLW-0401 no slice views
scan_no_twin        scan      FLW-0431 a DFFHQNx2, which has no scan twin
flow_sdc_scan_free  place     FLW-0402 scan controls freed without input delays
synth_latch         synth     latches  a latch, which dfflibmap would build from
                                       the set and reset of DFFASRHQNx1
=================== ========= ======== ================================================

.. code-block:: text

   pass open_abstract: [ERROR FLW-0410] slice abstract blocks only 0% of M3
   pass three_slices: [ERROR FLW-0411] no slice instance u_slice3
   pass two_srams: [ERROR FLW-0412] expected two data SRAMs and one tag SRAM, found u_data_ram0 u_tag_ram
   pass missing_port: [ERROR FLW-0413] pin list names md_req_ready, which is not a port of rop_top
   pass tall_slice: [ERROR FLW-0414] the SRAMs do not fit in the spine below the slices
   pass unplaced_port: [ERROR FLW-0415] ports without a place: debug_flag
   pass missing_views: [ERROR FLW-0401] missing input: tests/cases/top_flow/missing_views/rop_slice.lef
   pass scan_no_twin: [ERROR FLW-0431] u_plain_flop (DFFHQNx2_ASAP7_75t_R) has no scan twin
   pass flow_sdc_scan_free: [ERROR FLW-0402] check_setup is not clean:
   pass synth_latch: ERROR: TCL interpreter returned an error: rop_top holds latches: ...

The latch case was found this way: before the check existed, the latch passed
synthesis as a DFFASRHQNx1 whose set and reset carried the latch's data.

The IR checks failed on the real design rather than on a prepared input, each
before its fix:

- FLW-0453 (a cell without a usable power figure) stopped the run on two tie
  cells with infinite switching power, then on the phase gates and reset
  synchronizers at 2e14 W, whose tie-held pins read an infinite transition.
- FLW-0451 (no finite drop) stopped it when the solver returned NaN in a
  session that had read power per instance first; the drop now runs in a
  session of its own.
- FLW-0452 (drop over the share) stops it on the grid as built, as the IR
  record says.

Not run on a bad input: FLW-0454 (the power session's figure missing from its
file) and the slice views script, which has no check of its own beyond a
missing database.

Own scripts on the final databases
----------------------------------

Run on the slice's final layout (slice run 12) and the routed top (top run
16), with the scripts as committed with this record and parasitics extracted
by the scripts themselves.

``make flat-timing`` (both netlists, every slice copy annotated with the
slice's extracted parasitics, propagated clocks) fails:

.. code-block:: text

   FAIL func SS: setup: WNS -453.4 ps, TNS -12042.5 ps
   FAIL func SS: setup top to slice: worst slack -453.4 ps at u_slice0/clear_color[25]_reg/D
   PASS func SS: setup slice to top: worst slack 122.3 ps at u_combiner.g_slice[3].u_pin_gate.u_icg/ENA
   PASS func SS: hold top to slice: worst slack 165.2 ps at u_slice1/a_data[4]_reg/D
   FAIL func SS: hold slice to top: worst slack -48.0 ps at u_combiner.g_slice[3].pin_data[247]$_DFF_P_/D
   FAIL func FF: hold: WNS -44.5 ps, TNS -5672.4 ps
   FAIL func FF: hold slice to top: worst slack -29.2 ps at u_combiner.g_slice[1].pin_addr[1]$_DFF_P_/D
   PASS func FF: setup: WNS 52.1 ps, TNS 0.0 ps
   FAIL shift SS: setup: WNS -453.4 ps, TNS -3260.9 ps
   FAIL shift SS: scan_en delay: worst 4334.3 ps at u_steering.g_lane[3].a_data_n[116]$_DFF_P_/SE, limit 2000.0 ps, 49269 SE pins, 5 tied
   FAIL shift FF: hold: WNS -44.5 ps, TNS -1354.5 ps
   PASS shift FF: hold slice to top: worst slack 9.2 ps at scan_out[32]
   FAIL shift FF: scan_en delay: worst 2269.2 ps at u_steering.g_lane[3].a_data_n[116]$_DFF_P_/SE, limit 2000.0 ps, 49269 SE pins, 5 tied

The worst setup path runs from a configuration register in the spine
(``cfg_clear_color[25]``) through one ``INVx6`` that drives the same bit of
all four slices on a 130 fF net (214 ps slew), into the slice's input delay
cell (``u_slice0/hold5701``, ``HB4xp67``), which takes 915 ps with the wire
before it. The top's flow timing on the slice's views reports -64.3 ps at
worst, so the views do not carry this arc's dependence on the pin's slew as
the flat netlist does; the cause was not looked into further. The clear color
registers load only at an idle point after a flush, but no exception covers
them, and none was added.

``make check-cells`` passes at both levels: slice hold buffers 5.34% (4,115
cells), SLVT 0.01%; top 7.99% (4,946 cells), SLVT 2.26%. With the logs of the
stopped ECO stages left out, the flow logged 4,115 hold buffers at the slice
and 823 at the top (RSZ-0032), which no longer has to match the cell count.

``make sim-scan`` first failed on the routed top: the slices' reset copies
(``u_clock_reset.g_slice_reset[k].reset_copy_n``) have their SI on tie cells,
as the top's stitching leaves them so that shift holds each slice's reset
released, and the chain tracer knew only flops kept out with SI on D. It now
takes a tied SI as kept out too and lists those flops; ``make
sim-scan-selftest`` still failed each bad case as expected after the change.

``make ir-shift IR_FUNC_VCD_SLICE=estimate IR_FUNC_VCD_TOP=estimate`` on the
final databases, with the shift VCDs that ``make sim-scan`` wrote from the
final netlists (100% of pins) and estimated activity for func, fails every
share:

.. code-block:: text

   INFO rop_slice shift: 10.57 mW, scaled by 6.431; parasitics extracted; activity rop_slice_shift.vcd scope scan_tb/dut 100.0% of pins
   INFO rop_slice func: 54.40 mW, scaled by 1.250; parasitics extracted; activity ESTIMATED
   INFO rop_slice func VDD: worst 5.96 mV, 0.851% at the workload, 1.064% scaled
   INFO rop_top shift: 49.99 mW, scaled by 6.354; parasitics extracted; activity rop_top_shift.vcd scope scan_tb/dut 100.0% of pins
   INFO rop_top func: 254.12 mW, scaled by 1.250; parasitics extracted; activity ESTIMATED
   INFO rop_top func VDD: worst 22.00 mV, 3.143% at the workload, 3.929% scaled; at the slices' pins 22.00 mV, 3.928% scaled
   FAIL rop_slice VDD share: 1.139% (shift), at most 0.5%
   FAIL rop_slice VSS share: 1.314% (shift), at most 0.5%
   FAIL rop_top VDD share: 5.655% (shift), at most 2.5%
   FAIL rop_top VSS share: 3.849% (shift), at most 2.5%
   FAIL VDD total: 5.655% (shift: slice 1.139% + top at its pins 3.883%, top cells 5.655%), at most 3.0%
   FAIL VSS total: 3.994% (shift: slice 1.314% + top at its pins 2.681%, top cells 3.849%), at most 3.0%

The shift drop is scaled to 1.25 times the func power, so the shift map with
the func workload's total decides every item; the func drop itself (3.143% at
the top, estimated activity) is over the top's share too.

Own scripts on the rebuilt final databases
------------------------------------------

Run on the rebuilt slice's final layout (slice run 18) and the rebuilt top's
(top run 25), with the scripts as committed at 1ce6fa2, beside the top's
whole sign-off run.

``make check-cells`` passes at both levels: slice hold buffers 5.28% (4,067
cells), SLVT 0.01% (4 cells); top 7.99% (4,946 cells), SLVT 4.74% (1,810 of
38,152). ``make check-floorplan ROP_SLICE_ODB=build/rop_slice/8_final.odb
ROP_TOP_ODB=build/rop_top/9_final.odb`` passes 37 of 37 items (slice chains
634 to 635 flops, top chains 1,014 to 1,015).

``make sim-scan`` passes at both levels: the slice's 16 chains in 280 s; the
top with all four slices, 72 chains of 634 to 1,015 flops, shift, capture
and shift, ``scan_en`` probed at 216 flops, in 2,332 s (2.5 GB).

``make flat-timing`` fails as on the earlier build's final databases (slice
run 12, top run 19: setup -394.4 ps at SS, hold from the slices into the
combiner -48.1 ps at SS and -29.2 ps at FF):

.. code-block:: text

   FAIL func SS: setup: WNS -395.0 ps, TNS -6259.9 ps
   FAIL func SS: setup top to slice: worst slack -395.0 ps at u_slice0/clear_color[25]_reg/D
   FAIL func SS: hold slice to top: worst slack -42.1 ps at u_combiner.g_slice[3].pin_data[247]$_DFF_P_/D
   FAIL func FF: hold: WNS -44.5 ps, TNS -4209.5 ps
   PASS func FF: setup top to slice: worst slack 66.8 ps at u_slice0/clear_color[25]_reg/D
   FAIL func FF: hold slice to top: worst slack -26.5 ps at u_combiner.g_slice[1].pin_addr[1]$_DFF_P_/D
   FAIL shift SS: scan_en delay: worst 4335.7 ps at u_steering.g_lane[3].a_data_n[116]$_DFF_P_/SE, limit 2000.0 ps, 49269 SE pins, 5 tied
   FAIL shift FF: scan_en delay: worst 2271.6 ps at u_steering.g_lane[3].a_data_n[116]$_DFF_P_/SE, limit 2000.0 ps, 49269 SE pins, 5 tied

The worst setup path, read again in the same session with input pins shown
(``report_checks -fields {input_pins slew cap net}``):

.. code-block:: text

     4  130.5   92.7   37.3 1219.1 v _18888_/Y (INVx6_ASAP7_75t_SL)
                                      cfg_clear_color[121] (net)
               1221.4  409.8 1628.9 v u_slice0/hold5701/A (HB4xp67_ASAP7_75t_R)
     1    1.3   97.7  484.2 2113.1 v u_slice0/hold5701/Y (HB4xp67_ASAP7_75t_R)

The top's net from one inverter to the same bit of all four slices reaches
slice 0's input delay cell, which stands 4 um inside the pin, with 1,221 ps
of slew after 410 ps of wire, and the delay cell takes 484 ps at that slew.
The slice's views give ``cfg_clear_color[25]`` a scalar setup constraint
(-138.4 ps rising) and no slew limit, so neither the top's flow nor its
sign-off on the views sees the slew or its cost. A slew limit on the views'
input pins would let the top's repair buffer such nets; it is not made yet.

``make ir-shift IR_FUNC_VCD_SLICE=estimate IR_FUNC_VCD_TOP=estimate`` fails
every share, within 0.001 points of the earlier build:

.. code-block:: text

   INFO rop_slice func: 54.39 mW, scaled by 1.250; parasitics extracted; activity ESTIMATED
   INFO rop_top shift VDD: worst 6.24 mV, 0.891% at the workload, 5.664% scaled; at the slices' pins 4.28 mV, 3.881% scaled
   INFO rop_top func VDD: worst 22.00 mV, 3.143% at the workload, 3.929% scaled; at the slices' pins 21.99 mV, 3.928% scaled
   FAIL rop_slice VDD share: 1.139% (shift), at most 0.5%
   FAIL rop_slice VSS share: 1.314% (shift), at most 0.5%
   FAIL rop_top VDD share: 5.664% (shift), at most 2.5%
   FAIL rop_top VSS share: 3.849% (shift), at most 2.5%
   FAIL VDD total: 5.664% (shift: slice 1.139% + top at its pins 3.881%, top cells 5.664%), at most 3.0%
   FAIL VSS total: 3.993% (shift: slice 1.314% + top at its pins 2.679%, top cells 3.849%), at most 3.0%
