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
| 7 | global placement | (stopped, RSZ-2008) | | | | | |
| 8 | detailed placement | -48.7 / 0.0 / -48.7 | -394 | -123.0 | 0.099 | 0 | n.r. |
| 9 | detailed placement, global route | -17.4 / -7.5 / -17.4 | -17 | -123.0 | 0.099, GR 0 | 0 | 2492 |
| 10 | detailed placement, global route | -7.6 / 0.0 / -7.6 | -11.5 | -123.0 | 0.098, GR 0 | 0 | 2490 |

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

## Runs 4 and 5: flow constraints and the sequencer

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
SRAMs. `scan_fill` in shift, which missed by 387.5 ps behind a 400 ps input
delay, passes within that bound. The placed result:

    mode func, corner SS, placed, ideal clocks, estimated wires
    worst slack max 17.22
    tns max 0.00
    mode shift ...  worst slack max 0.00     (a lockup latch that borrows)
    mode capture ... worst slack max 50.81

## Runs 7 and 8: a new netlist

The top's RTL and the lane's database changed under the flow, and the
timing-driven placer stopped in its trial buffering of the scan enable net
(3,800 SE pins):

    [CRITICAL RSZ-2008] buffering pin _08954_/Y: wire step options empty

That net is now kept from the placer's buffering and repaired after
placement. Run 8 then missed by 48.7 ps in the compare tree
(`u_best_select.node_score` to `node_hyp`: a 25-bit compare of 420 ps and a
select that fans out to 51 registers over 430 ps of buffered wire). The
log showed why: `repair_timing` had reached -9 ps in the flow constraints,
and the second `repair_design` after legalization undid it, adding 149
buffers on 138 wires that timing repair had left long.

## Run 9: repair order

The detailed placement stage now repairs wires, then timing, then wires
again before legalization, and timing once more after it. The placed result
(`make top-place`):

    mode func, corner SS, placed, ideal clocks, estimated wires
    worst slack max -17.36
    tns max -17.36
    mode shift ...   worst slack max -7.51
    mode capture ... worst slack max -17.36
    Total          6488677        482969            7.44%             0 /  0 /  0
    mode func, corner SS, global route, ideal clocks
    worst slack max -3.28

The worst paths are the compare tree above (-17.4 ps in func and capture)
and `scan_fill` into lanes 6 and 7 at the south end in shift (-7.5 ps against
its 889 ps bound). Global routing on M2-M7 ends with no overflow. The tap
capture flops sit 1.1 um from their pins on average and 1.2 um at most, the
decision registers at most 2.3 um.

## Run 10: chain tails in the netlist

The early sign-off run of run 9's database named the `scan_out` ports as
undriven. In the netlist written from the database, the tie net that had
held `scan_out[7:0]` low still carried the name `scan_out[0]`, so the port
and the spine gates' SE pins were joined again and the new port net hung
loose:

    TIELOx1_ASAP7_75t_L _16020_ (.L(scan_out[0]),

The stitching stage now renames the tie net before it gives the port a net
of the port's name. The placed result is -7.6 ps in func and capture (the
compare tree), 0.0 in shift and -0.9 ps on global-route wires, with no
overflow.

## Own checks

`pins.tcl` stops when a port has no pin. With the `scan_out` bits left out of
its lists it failed as it should:

    Error: pins_missing.tcl, 70 unplaced pins: {scan_out[0]} {scan_out[10]} ...

The early sign-off run of the placed database (scratch configuration, lane
views of func) gave `lock`, `placement`, `exceptions`, `constrained` and
`sdc` PASS, SIGNOFF PARTIAL, in runs 6, 9 and 10. It notes the chain links'
multicycle outside shift as not proved, 149 ports timed by `set_max_delay`
alone, and the 72 `scan_out` ports and `scan_phase` as having no output
delay, which only an early run allows.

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
  `make top-early` stops at the lane's missing LEF. The scan ports and
  `scan_phase` also need a `[[timing.port]]` budget there (for example
  0.4 ns in and out in shift), because a full run wants an output delay on
  every scan output and the locked `*` entry gives none. The constraints
  then time them with input and output delays against their phase.
- RTL paths that are close: the compare tree's one-cycle compare and select
  (-17.4 ps), and the synchronized core reset into the lanes' `rst_n` from
  one flop across the die (+20 ps in run 6, -21 ps in run 8). A register
  after each node's compare, or a reset stage per row, would end both.
- The lanes take `scan_fill` with 334 ps of internal setup, not registered
  at their edge as their other inputs are, which leaves the top 555 ps to
  reach the south lanes in shift.
