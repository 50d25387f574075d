# Top placement runs

These are the runs of the top, `willow_top`, from synthesis to a placed
database with the eight lanes as hard macros (`make top-place`). Timing is
placed timing at SS from `build/willow_top/reports/timing_MODE.txt`, with
ideal clocks, wires estimated from placement, 5% derates, 10% on the lanes,
27/8 ps uncertainty and the lane's timing model of the same mode. Every
figure rests on lane views written from the lane's placed database before
its clock tree, and on the SRAMs' typical-only view inside it, so all of
them are estimates.

| run | stage reached | WNS func / shift / capture (ps) | TNS func (ps) | hold (ps) | overflow | DRC | cell area (um2) |
|---|---|---|---|---|---|---|---|
| 1 | detailed placement | -1469.6 / n.a. / n.a. | -151700 | 17.2 | n.r. | 0 | n.r. |
| 2 | detailed placement | -424.0 / -816.3 / -424.0 | -37163 | 17.2 | n.r. | 0 | n.r. |
| 3 | detailed placement | -300.0 / -395.2 / -79.5 | -2891 | 17.2 | n.r. | 0 | n.r. |
| 4 | detailed placement | -89.4 / -449.6 / -89.4 | -111 | -114.5 | n.r. | 0 | n.r. |
| 5 | detailed placement | 29.6 / -387.5 / 29.6 | 0 | -114.4 | 0.098 | 0 | n.r. |
| 6 | detailed placement | 17.2 / 0.0 / 50.8 | 0 | -118.8 | 0.098 | 0 | 2465 |

Hold is the worst SS hold slack in func. Overflow is the final global
placement overflow, DRC the count from `check_placement`, and the area is
the standard-cell area without the 13,621 tap cells. "n.r." marks a figure
that the run did not record, and "n.a." a report that did not run.

## Die size

The lane's abstract is 72.468 x 142.830 um. The die is built from it in
`flow/willow_top/sizes.tcl`:

- width: west strip + lane + spine + lane + east strip, each strip at most
  12 um and each lane origin on the 0.432 um grid of the sites and the M1,
  M3 and M5 tracks, so 11.664 + 72.468 + 11.772 + 72.468 + 11.772 = 180.144 um;
- height: south strip (8 rows, 2.160 um) + 4 lanes + 3 channels + north
  strip, with each row step on the 2.160 um grid of rows and M2 and M4
  tracks, so 2.160 + 4 x 142.830 + 3 x 10.530 + 10.530 = 615.600 um.

The die is therefore 180.144 x 615.600 um. It moves with the lane: the
first provisional abstract (73.818 x 145.530 um) gave 182.736 x 624.240 um.

## Run 1: first placement

Synthesis buffer trees were placed as they came, and `repair_design` ran
without placement parasitics, so the synchronized core reset crossed the die
through BUFx2 chains with 600 ps slews:

    u_core_reset_sync.u_sync.sync_out$_DFF_P_ -> u_dec_port.dec_tap_zero[7]$_SDFF_PP0_   -1469.6 (VIOLATED)

`scan_fill` and `scan_in` also reached the lanes' ring registers in func.
The fix was `estimate_parasitics -placement` before every repair, a
maximum wire length of 100 um, and `scan_fill` held low outside shift.

## Run 2: scan links after repair

The chains were stitched after the last repair, along 20 um rows that cross
the whole die, so a capture flop's QN carried a link of 123 fF into the spine
and the chain heads drove unbuffered wires of 2 ns slew:

    u_tap_capture.capture_data[767]$_DFF_P_/QN   122.9 fF  1420.3 ps slew  -424.0 (VIOLATED)

The chains now follow 6 um columns (the capture strip, the spine sides and
the output strip are columns), and the detailed placement stage repairs the
design again after stitching.

## Run 3: reset tree and sequencer

The reset still went through the synthesized BUFx2 tree (-300 ps), and the
sequencer's `&ready_q` joined flops that had been placed beside each of the
eight lanes (-79.5 ps in capture). Synthesis buffers are now removed before
global placement and rebuilt by repair, placement is timing driven, and
`repair_timing` runs before legalization.

## Run 4 and 5: flow constraints and the sequencer

With `test_mode` free, the ring clock mux passed both clocks in the flow
constraints, and repair chased a -3365 ps ring path that no mode has. The
flow constraints now make the two clocks exclusive at the ring, and give the
chain links the four cycles that they have in shift. The sequencer's
registers are held at the middle of the spine, which took func from -89.4
to +29.6 ps.

## Run 6: constraints after the early sign-off run

An early sign-off run of the placed database (with a scratch configuration
that names the lane views and the three modes) failed `sdc` on ports that
had delays in modes where the specification gives them no budget, and on
the lanes' 5% derate. Those ports are now bounded by one core cycle with
`set_max_delay`, and the lanes take the 10% derate of their typical-only
SRAMs. `scan_fill` in shift, at -387.5 ps before against the 400 ps input
delay that it had then, passes within that bound. The placed result:

    mode func, corner SS, placed, ideal clocks, estimated wires
    worst slack max 17.22
    tns max 0.00
    mode shift ...  worst slack max 0.00     (a lockup latch that borrows)
    mode capture ... worst slack max 50.81

The tap capture flops sit 1.1 um from their pins on average and 1.2 um at
most, the decision registers at most 2.3 um.

## Own checks

`pins.tcl` stops when a port has no pin. With the `scan_out` bits left out of
its lists it failed as it should:

    Error: pins_missing.tcl, 70 unplaced pins: {scan_out[0]} {scan_out[10]} ...

The early sign-off run of the placed database (scratch configuration, lane
views of func) gave `lock`, `placement`, `exceptions`, `constrained` and
`sdc` PASS, SIGNOFF PARTIAL. It notes the chain links' multicycle outside
shift as not proved, and 149 ports timed by `set_max_delay` alone.

## Not checked or open

- Hold is not judged here. With ideal clocks the lane model subtracts its
  own clock tree path (201 ps) from its outputs, so a lane output reaches
  the spine capture flops 104.9 ps before the edge (-118.8 ps of hold). It
  comes back with the top's clock tree.
- `check_setup` counts 50 ring registers with several clocks in every mode,
  though each of them has only `ring_clk` (func) in the timer. It is the
  ring clock mux, built by synthesis as an AO21.
- In shift and capture the lane views have no arcs for lane registers behind
  the lane's clock gates, whose SE is held at 1 there (the timer passes no
  edge through them), so 800 to 864 top endpoints at lane pins go untimed.
- The top's own sum pipeline has the same gate; the report gives it a clock
  of its own (`sum_clk`) in shift and capture, which sign-off does not need.
- `signoff/willow_top.toml` names no lane views and no modes, so
  `make top-early` stops at the lane's missing LEF.
