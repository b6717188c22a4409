# agg_slice

`agg_slice` is the streaming gradient-aggregation slice of one 400G port of a
training-rack Ethernet switch. Workers send chunks of 32 int32 values in
two-beat packets; the slice sums them with saturation into 128 slots of two
shadow copies, multicasts each finished sum once and answers a late
retransmission by unicast. It is closed as one flat block on ASAP7 with the
metal stack cut to M1 to M7, at 943 ps (1.06 GHz) at the SS corner, with nine
FakeRAM macros, in SystemVerilog and OpenROAD-flow-scripts with the project's
own Tcl hooks. A second grade of the same function closes at 870 ps (1.15 GHz)
in the same die and pins.

![Routed layout, release run of 1.4](runs/release_1_4.png)

The picture is the routed block of release 1.4: the eight accumulator macros
stand along the south edge in four facing pairs, with the read-modify-write
logic in the 22 um channels between them, and the bitmap macro stands in the
north-west.

## Status

Release 1.4 is the current release of the 1.06 GHz grade and is **signed
off**. It is the function of release 1.3 with the register handshake mended (a
poll after a core reset could return a torn value) and with the scan-enable
tree timed in the shift mode, laid out again from RTL in the die of release
1.0. In its release run from a clean checkout, `make signoff-1.4` ended in
SIGNOFF PASS with 28 checks passed, and `signoff run
signoff/agg_slice_1_4.toml --release` in SIGNOFF PASS with the release bars
(29 passed, record 17 of 17). The project's own checks passed on the same
final database. Release 1.4 is made from commit ed31fcb, and release 2.1 from
commit 5b2f28a (runs/release_1_4.rst).

Release 2.1 is the current release of the 870 ps grade, with the same two
changes, and is **not signed off**: its release run's sign-off ended in
SIGNOFF OPEN with 24 checks passed, timing at every corner and mode among them
(setup +14.5 ps at SS, hold +5.4 ps at FF), and the only open items are, as in
release 2.0, the locked bench's counters run, which fails at 870 ps, and the
coverage, mutant and gate-level checks that need it.

Releases 1.0 to 1.3 and 2.0 stay buildable from this checkout. Releases 1.0
to 1.3 gave their verdicts again in the same release run, each SIGNOFF PASS
with its record (29, 30, 30 and 30 passed; records 17, 18, 17 and 17 of as
many), with their own checks and views. Release 2.0 was not built again in
this session: its sources, constraints and flow scripts are unchanged, and its
last release run is that of commit 9bbd5ac. Both faults stand in releases 1.0
to 2.0: a poll that meets a core reset can return the old high byte with the
new low byte, and no signed-off mode times `scan_en` (Open items).

The outline at RTL freeze is a die of 227.56 x 163.89 um (37,294 um2) around a
core of 223.24 x 159.57 um (35,622 um2), 1.40:1, from a starting utilization
of 46%. The RTL is frozen (RMW_DEPTH 4).

## Targets against results

The table gives each target of the specification against the figures of
release 1.4 in its release run (sign-off of `agg_slice-1.4` and the
project's own checks on its final database, runs/release_1_4.rst). Figures
that rest on the typical-only FakeRAM views are estimates.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 2.0 cycles per packet | 2.000 (bench workload) |
| Latency, second beat in to first beat out | 10 cycles | 5 |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12, and 24 of 24 on the netlists; 401 of 401 lines and 118 of 118 branches; 30 of 30 and 18 of 20 |
| Placed instances (placed_cells) | about 48,000 in the specification (an estimate), corrected in the plan to the routed count at RMW_DEPTH 4, the largest accepted depth | 41,027 with 600 spare cells (plan, section 2.6) |
| Setup before routing | within 5% (-47 ps) | +4.7 ps at global route; -62.1 ps at placement before the tree's repair (`out_credit` to the credit count) |
| Setup, every mode and corner | 0 | +13.1 ps at SS, +135.0 TT, +188.8 FF in func; +896.4 ps at SS in shift |
| Hold, every mode and corner | 0 | +9.4 ps at FF in shift, +10.1 in func; +13.4 TT, +11.0 SS |
| `scan_en` in shift, at the 10 ns test clock | 0 | setup +5,486 ps at SS; hold +71.2 ps at FF and +108.2 ps at SS at the SE pins, +169.4 ps at FF at the clock-gate test pins (the project's reading of sign-off's parasitics and SDC) |
| Slew, capacitance, fanout | Liberty's limits | none over (13 of 13 items) |
| Clock slew at register clock pins | sign-off's 60 ps at TT | 41.5 ps worst at TT |
| Port registers from the mean clock arrival | sign-off's 47.2 ps (5%) | 23.1 ps at SS in func, 38.7 ps in shift (limit 500 ps) |
| Clock insertion delay, macro pins included | 350 ps | 292.7 ps at SS, 188.5 ps at FF (routed) |
| Register skew, without the macro lead | none set | 46.2 ps at SS, 37.0 ps at FF |
| Macro clock lead for the macro hold, at FF | about 50 ps | 57.7 ps |
| Static IR drop | 3% per rail | 2.33% VDD, 1.69% VSS |
| Macro power in the IR run | 3 mW each accumulator macro, 1 mW state macro | 3.01 mW each, 2.99 mW |
| SLVT share | 35% | 13.2% |
| Starting utilization | 46% | 45.9% |
| Outline | about 1.4:1 | 1.40:1, core 223.24 x 159.57 um, die 37,294 um2 (goal 37,300) |
| Grid share of M6 and M7 tracks | 15% and 25% | 10.8% and 21.8% |
| Scan chains balanced | 8, within 10% | 8 chains of 985, flush passed |
| Spare cells | every register within 40 um of a complete cluster | 28.7 um worst |
| Hold buffers | none set | 1,858 (1,852 after the tree, 6 on the routed database) |
| No shape above M7 | none | none in the GDS (623 shapes on M7) |
| Routing, DRC, LVS | none | 0, 0 judged markers, clean |

## Open items

`signoff/pending` holds the open items of the 870 ps grade (releases 2.0 and
2.1) alone; releases 1.0 to 1.4 have none. These weaknesses remain:

- Releases 1.0 to 1.3 and 2.0: a core reset of minimum length that meets a
  ring read can cut the acknowledge to one ring cycle, and the poll that
  straddles the load of the read data then comes back IDLE with the old high
  byte and the new low byte (0xAB00 for a register of 0x0000). The bench case
  `core_reset_read_poll_straddle` shows it on their RTL. Releases 1.4 and 2.1
  mend it (design review, R39). The released benches are locked and keep
  passing on those releases, since no case of theirs straddles that edge.
- Releases 1.0 to 1.3 and 2.0: the shift mode holds `scan_en` at 1 and the
  functional mode at 0, so no signed-off mode times the scan-enable tree, and
  the reason given in release 2.0's flow reading (`flow/fast/timing.sdc`),
  that shift times it, is wrong as released. Releases 1.4 and 2.1 time it in
  shift at every corner (design review, R40).
- Releases 1.4 and 2.1: the Liberty models are written from the functional
  mode, so they carry no arc from `scan_en`. Its budgets are those of the
  integration notes, section 4, and of the shift SDC.
- Releases 1.4 and 2.1: sign-off's default mutant draw puts no mutant on the
  new flop `access_closing`. Its stuck-at-0 fault is the released RTL, on
  which `core_reset_read_poll_straddle` fails; no other fault of it was run.
- Releases 1.4 and 2.1: sign-off names the run of `+seed=6` by its first 100
  characters, which cut off the seed (`...,core_reset_read_poll_straddle,seed=`).
- Release 2.1: the worst register clock pin has 59.5 ps of slew at TT
  against sign-off's 60 ps, and hold at FF +5.4 ps. The tree was built by
  release 2.0's settings, which gave 54.5 ps there.
- Release 2.1: the ECO stage's split of slow loads mends what the released
  slew repair leaves (it found 7 of the 61 misses of its own reading). The
  cause in the repair was not found, and the split buffer is a BUFx12f placed
  by rule, a fifth of the way from the loads to the driver.
- The ECO scripts and patches of releases 1.1 to 1.3 are not used by release
  1.4, which is laid out from RTL, and are outside its build and outside CI.
  They stay in the tree with their make targets, because releases 1.1 to 1.3
  still build and sign off from this checkout; they ran last in the release
  run of 1.4 (commit 5b2f28a).
- `make r14-src` and `make r21-src` repeat the copy-and-patch recipe of the
  released `make metal-src`, which stays as released.
- Two control mutants of the ring handshake survive (90, the request term of
  a stalled release, and 98, the capture enable of the access registers), 18
  of 20 against a bar of 14. The bench case `release_stall` runs the core at
  4.0 ns, the slow end of the supported clock range (interface specification,
  section 7.5), and reaches the stall, but both mutants only change what the
  specification leaves free: when a stalled release lands, and the access
  registers while an abandoned access is still open. No check at the ports
  can tell them apart inside the supported range.
- The DRC deck of sign-off ran on 79 of the die's 391 windows.
- The clock report reads SS and FF only, so the insertion delay and skew at
  TT come from sign-off's mean arrival alone.
- The macro timing, the macro power and the IR drop are estimates, because the
  FakeRAM views are typical only.
- Release 1.0: the hold margin is small, +3.1 ps at FF after the repair on
  the routed database, which brings hold to the stage's 5 ps margin in its
  own reading. Release 1.4 has +9.4 ps.
- Release 1.1: sign-off's default mutant draw puts no mutant on the new
  counter or its read path. The review draws (`--seed 1`, `2`, `3`) drew one,
  which the workload run caught. The seven survivors that they left in logic
  that release 1.0 shares now meet new bench cases (four) or stand in the test
  plan's limits beside 90 and 98 (three: 92, 96 and 103, which show only with
  a core period outside the supported range). The default and review draws of
  releases 1.0, 1.1 and 1.3 are recorded in runs/mutant_draws.rst, and those
  of 1.3 leave the same five survivors.
- Release 1.1: the ECO finds changed registers by simulation signatures, which
  can miss a change that shows in fewer than about one pattern in 10,000.
  Sign-off's equivalence check proves the result, so such a miss fails the
  release instead of passing unseen.
- Release 1.1: the detailed router moved 75 start nets beside the new wires
  that the patch did not touch, one clock trunk of the slot-state unit among
  them (runs/eco11.rst).
- Release 1.2: the spares are RVT, the Vt of most logic cells, while the
  design's registers are LVT, so a fix that uses a spare flop must be timed
  with its slower delays.
- Release 1.2: eco/spare_route.tcl and eco/spare_cells.tcl repeat the routing
  set-up and the fill code of the released ECO scripts, which stay as they
  were released, and the k-medians step of eco/spare_cells.tcl repeats its
  own nearest-centre search. The metal fix of 1.3 sources the shared
  procedures of eco/held_routing.tcl instead.
- Release 1.3: the fix changes nine of the thirteen masks (M1 to M5, V1 to
  V4). The read term could only be cut into nets that release 1.2 routed on
  M5 or M6, so M5 and V4 change, and every new via on a cell pin adds an M1
  landing pad, which sign-off counts as an M1 change. V5, M6, V6 and M7 are
  frozen and checked.
- Release 1.3: the kit's LEF carries no antenna rules, so the longest
  changed net (101 um) was not judged for antennas, and no diode could have
  been added.
- Release 1.3: each changed net is routed again whole, so the clock leaf that
  took the new flop was routed again with its 40 sinks.
- Release 1.3: after the fix, cluster spare_24 keeps eight spares, with one
  scan flop and no AOI21, OAI21 or inverter.
- Release 1.3: eco/held_routing.tcl holds the routing procedures once for
  the metal fix, but the released eco/spare_route.tcl keeps its own copy.
  eco/metal_cost.tcl and eco/metal_map.tcl each read the DEF's nets section,
  and eco/metal_timing.tcl loads the design and parasitics as
  scripts/clock_report.tcl does, each in its own lines.
- Release 1.2: the router does not judge corner spacing against the special
  nets that hold the start wires, so the spare ECO checks each routing in the
  placed database and routes around every marker (runs/release_1_2.rst).

- Release 2.0: the grade is not signed off. Sign-off of the release run
  ended in SIGNOFF OPEN, and `--release` fails it: every open item is the
  locked bench's counters run at 870 ps or a check that needs it. Setup at
  SS has +12.6 ps and hold at FF +7.3 ps.
- Release 2.0: the locked bench's counters run fails at 870 ps (with the RTL
  of 1.3 too), so sign-off's bench and gate-level checks of the grade fail on
  that run and its coverage and mutant checks cannot be measured; all stand
  in `signoff/pending`, with the figures of `signoff/agg_slice_fast_function.toml`,
  which runs that one run at 943 ps.
- Release 2.0: three mutant survivors that release 1.3's draws did not leave
  stand in `signoff/pending` with their causes: the credit select of count
  bit 7, which no reachable count uses, and two carry terms of single adder
  lanes, which release 1.3's random run caught at 943 ps and no run of the
  locked bench catches at 870 ps.
- Release 2.0: the ECO stage and sign-off read the port budgets from
  different reference registers, about 11 ps apart on the ingress port
  registers at SS in run fast_3. The grade's ECO stage repairs hold to 15 ps
  to cover it, which added 1,439 hold buffers in the release run; the cause
  is not fixed.
- Release 2.0: the hold repair on the routed database reads a new buffer's
  nets from the placement estimate, so its own setup check let a 114 ps
  buffer take the add cycle to -6.6 ps at SS in the release run's first ECO
  stage. The grade's ECO stage keeps a setup margin of 15 ps for hold repair
  (`flow/fast/eco.tcl`), which is a margin, not a fix of the estimate.
- Release 2.0: `flow/fast/spare_cells.tcl` repeats the cluster placement of
  `eco/spare_cells.tcl`, which stays as released.

The design has one level, so no flat timing script is needed. The SDC sets no
limit on clock-path slew, so no clock slew script of the project's own is
needed; sign-off's own clock slew check stands, and the clock report gives
the worst clock pin slew at SS and FF.

## Release 1.1

Release 1.1 changes the register map alone: MALFORMED at 0x09 counts
malformed packets, while ERRORS still counts them with the packets that the
slot rules drop (interface specification, sections 3.4, 8.1 and 13). Ports,
memories, clocks and every other register are unchanged.

Release 1.0 stays buildable and checkable from this checkout: `rtl/`, `tb/`,
`constraints/` and `flow/` hold its sources, and `make signoff` still builds
it and ends in SIGNOFF PASS with its record (run full_4, and again in the
release run of 1.1). The RTL and bench of 1.1 are patches in `eco/`, and
`make signoff-1.1` runs the ECO on release 1.0's final database (plan,
section 11): synthesis of the patched RTL with the 1.0 settings, the changed
registers' cones copied in with shared logic reused, dead gates swept, new
cells placed in free sites with every start cell held, the new flops clocked
from existing leaves and stitched into a chain, repair on new nets only, and
incremental global and detailed routing. Sign-off of 1.1
(`signoff/agg_slice_1_1.toml`) includes the same locked limits, compares the
layout with release 1.0's in a `[frozen]` table and judges the patched RTL.

The table gives release 1.1 against release 1.0, from sign-off's figures
(runs/signoff.csv) and the run records eco11 and release_1_1.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Verdict | SIGNOFF PASS, 29 passed (`make signoff` in the release run of 1.1) | SIGNOFF PASS, 29 passed; with the release bars 30 passed, record 18 of 18 |
| Setup, worst mode and corner | +21.5 ps at SS | +21.5 ps at SS |
| Hold, worst mode and corner | +3.1 ps at FF | +4.2 ps at FF |
| Clock insertion at SS and FF, cap 350 ps | 291.9 and 186.3 ps | 293.0 and 186.4 ps |
| Clock slew at register pins, TT, limit 60 ps | 39.2 ps | 39.2 ps |
| Cells synthesized (synth_cells) | 33,035 | 33,396, 361 more |
| Cells added, removed, moved, resized | | 267 (at most 722, twice the synthesized delta), 138, 0, 0 |
| Nets routed again (nets_rerouted) | | 665 |
| Placed cells without fill, decap and taps | 39,038 | 39,167 |
| Scan chains | 8 of 982 to 983 | 8 of 982 to 999, flush passed |
| Power (workload, TT, estimate) | 41.7 mW | 41.4 mW |
| Time to the verdict | 1 h 56 min, full flow from an empty build folder | 49 min, ECO flow from release 1.0's database |

The views of 1.1 (`make views-1.1`) replace those of 1.0 at the chip, with
the same pins. Release 1.1 is made from commit 7abb4ad
(runs/release_1_1.rst).

## Release 1.2

Release 1.2 is release 1.1 with spare cells, so that a fix after tape-out
can be made in the metal masks alone (plan, section 12). Function, ports,
clocks, scan chains and timing are those of release 1.1. 40 clusters of 15
cells (two scan flops, two NAND2, two NOR2, two inverters, AOI21, OAI21,
XOR2, an AO22 as 2:1 select, a BUFx12f, and their own tie-high and tie-low
cells) stand where the logic is: 27 in the north band, 3 in each channel and
1 beside the bitmap macro. Every register has a complete cluster within
27.7 um, against the 40 um asked for. The spares serve later fixes only, so
the block has 39,167 placed cells without them and 39,767 with them, against
the specification's estimate of about 48,000.

`make signoff-1.2` runs the spare ECO on release 1.1's final database. It
places the clusters in free sites with every start cell held, takes out fill
under the spares alone and closes every row again, and routes the 80 tie
nets in a scratch session where every start net is held as a special net.
The tie wires are spliced into the placed database, checked there with the
router's own rules, and routed again around any marker. Sign-off of 1.2
(`signoff/agg_slice_1_2.toml`) includes the same locked limits, judges
release 1.1's RTL and synthesis, and keeps ports, pins, pin order, outline,
placement, clock tree, netlist and logic of release 1.1 in its `[frozen]`
table, except the cells and nets named `spare_*`. runs/spare_map_1_2.txt
lists every spare with its cluster, master and place, runs/spare12.png shows
the clusters in magenta, and the integration notes (section 12) give the
steps of a metal-only fix.

The table gives release 1.2 against release 1.1, from sign-off's figures
(runs/signoff.csv), the clock report and `make spare-cost`, in the release
run (runs/release_1_2.rst).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Verdict | SIGNOFF PASS, 30 passed (`make signoff-1.1` in the release run of 1.2) | SIGNOFF PASS, 29 passed; with the release bars 30 passed, record 17 of 17 |
| Setup, worst mode and corner | +21.5 ps at SS | +21.5 ps at SS |
| Hold, worst mode and corner | +4.2 ps at FF (shift) | +3.5 ps at FF (shift), 0.07% of the period lower |
| Power (workload, TT, estimate) | 41.414 mW | 41.414 mW |
| Clock insertion at SS and FF, cap 350 ps | 293.0 and 186.4 ps | 293.0 and 186.4 ps |
| Logic cells, cell area | 39,167, 6,244.8 um2 | 39,767, 6,328.2 um2 (600 cells, 83.4 um2, 1.3% more) |
| Leakage of the logic cells at TT and SS | 88.57 and 699.97 uW | 88.66 and 701.31 uW (spares 0.10 and 1.34 uW) |
| Cells added, removed, moved, resized | | 600 (the plan's count), 0, 0, 0 |
| Nets rerouted (nets_rerouted) | | 80, the new tie nets alone (bound 80); no start net changed |
| Scan chains | 8 of 982 to 999, flush passed | the same chains, flush passed, 80 spare flops tied low |
| Time to the verdict | 57 min from release 1.0's database | 40 min from release 1.1's database |

The views of 1.2 (`make views-1.2`) replace those of 1.1 at the chip, with
the same pins. Release 1.2 is made from commit 091f23f (runs/release_1_2.rst).

## Release 1.3

Release 1.3 adds SATURATED, bit 9 of STATUS (address 0x03). Each result that
leaves with its saturated field at 1 sets it, and CONTROL bit 0 or a core
reset clears it, the clear winning at a shared edge (interface specification,
section 8). Ports, memories, clocks, scan ports and every other register
behave as in release 1.1.

The change is a metal-only fix on release 1.2's final database, made as it
would be on wafers whose base layers are processed (plan, section 13). It
takes five spares of cluster spare_24 (a scan flop, an AOI21, an OAI21 and
two inverters), taps four existing nets (the S field's register, the
counters' clear, the STATUS address decode and bit 9 of the read value), and
cuts twelve tied inputs and two existing connections. The flop joins the
ungated clock leaf beside it and scan chain 2 between two neighbours on that
leaf. The fix is the list of connect and disconnect operations in
`eco/saturated_fix.txt`, which `make signoff-1.3` applies in a session that
adds, removes, moves and resizes no cell. The 14 changed nets are then routed
on M2 to M5 with every other wire held, by the procedures that
`eco/held_routing.tcl` shares. Sign-off of 1.3 (`signoff/agg_slice_1_3.toml`)
includes the same locked limits, judges the 1.3 RTL, and keeps ports, pins,
pin order, outline, placement, base layers, the clock tree but the new sink,
and the masks V5, M6, V6 and M7 of release 1.2 in its `[frozen]` table.
runs/spare_map_1_3.txt marks each spare taken or free, and runs/metal13.png
shows the taken spares in magenta and the changed nets in black.

The table gives release 1.3 against release 1.2, from sign-off's figures
(runs/signoff.csv), `make metal-timing` and `make metal-cost`, in the release
run (runs/release_1_3.rst).

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Verdict | SIGNOFF PASS, 30 passed, record 17 of 17 (`make signoff-1.2` in the release run of 1.3) | SIGNOFF PASS, 29 passed; with the release bars 30 passed, record 17 of 17 |
| Setup, worst mode and corner | +21.5 ps at SS | +21.5 ps at SS |
| Hold, worst mode and corner | +3.5 ps at FF (shift) | +3.7 ps at FF (shift) |
| Power (workload, TT, estimate) | 41.414 mW | 41.416 mW |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 |
| Nets rerouted (nets_rerouted) | | 14, the plan's count (bound 14) |
| Masks changed | | M1 (via landing pads on pins), V1, M2, V2, M3, V3, M4, V4, M5; V5, M6, V6 and M7 kept |
| Wire and vias of the changed nets | 167.5 um, 263 vias | 270.5 um, 445 vias |
| Spares taken and free | 0 of 520 taken | 5 taken in the north band (351 there), 515 free |
| New paths, worst slack | | setup +169.7 ps (SATURATED to `read_data[9]`), hold +15.9 ps (scan link into the new flop, FF) |
| `out_desc[29]` setup, the tapped port path | +186.3 ps | +154.1 ps |
| Scan chains | 8 of 982 to 999 | 8 of 982 to 999, chain 2 one flop longer, flush passed |
| Clock report, worst clock pin slew at FF | 40.3 ps at a tied spare CLK pin (release run of 1.2); 39.0 ps on a clock pin with the corrected report, 80 tied pins left out (release run of 1.3) | 39.0 ps on a clock pin, 79 tied pins left out |
| Time to the verdict | 40 min from release 1.1's database (release run of 1.2) | 54 min from release 1.2's database, 23 min of them for the fix to GDS, on a shared machine |

The clock report leaves the unused spare flops' tied CLK pins out and fails
on a register clock pin that no clock reaches. The views of 1.3 (`make
views-1.3`) replace those of 1.2 at the chip, with the same pins. Release 1.3
is made from commit 4ac2a91 (runs/release_1_3.rst).

## Release 2.0: the 870 ps grade

Release 2.0 is a second speed grade of the slice for a new mask set: the
function of release 1.3, implemented from RTL and closed at 870 ps (1.15 GHz)
at SS in the die of the 1.06 GHz grade, with the 1.0 port list, pin sides and
pin order (plan, section 14). Its RTL is `rtl_fast/`, its SDC
`constraints/fast/` (the 1.06 GHz SDC with the period set once, made by `make
fast-constraints`), its settings `flow/fast/config.mk` over those of the 1.06
GHz grade, and its sign-off `signoff/agg_slice_fast.toml` with the locked
limits of the grade alone. It builds in `build/fast` with the `fast-*`
targets, `make signoff-fast` and `make views-fast`. Releases 1.0 to 1.3 keep
their RTL, constraints and flow scripts.

Release 2.0 is made from commit 9bbd5ac in a release run from a clean
checkout with an empty build folder, started at the start of a session
(runs/release_2_0.rst): the grade's flow to GDS, `make signoff-fast
SIGNOFF_FLAGS=--record`, `signoff run signoff/agg_slice_fast.toml --release`,
and, because the Makefile changed, the sign-offs of releases 1.0 to 1.3
again. The grade is **not signed off**: its sign-off ended in SIGNOFF OPEN
with 24 checks passed and every open item on the locked bench's counters run
(below). The run began at commit b6a8cb3; its first ECO stage left setup at
SS at -6.6 ps behind a hold buffer, and commit 9bbd5ac, which changes the
grade's ECO stage alone, was taken in mid-run (section 3 of the release
record).

![Routed layout of the grade, release run of 2.0](runs/release_2_0.png)

What changed, by path class:

- The add cycle: each adder lane has its own copy of the operand selects and
  of accumulate, formed before edge 2, and the addend is gated by accumulate
  instead of a mux after the adder (release 1.0's database at 870 ps: -51.5
  ps; the grade's placement: +24.0 ps).
- The credit path: `out_credit` selects the credit count and `in_ready` in one
  AO22 cell ahead of each register (`agg_late_select`), since ABC rebuilt
  eight levels of logic behind the 220 um wire from the east pin (-36.3 ps
  after the tree in fast_1, +15.7 ps or better at the placement of fast_2).
- The tree: leaf clusters of 60 um, and a gate whose tree driver is over 60
  um away takes the nearest gate-tree buffer after the released gate balance
  (insertion 353.9 to 334.3 ps estimated, 319.1 ps routed in fast_4).
- The spares of release 1.2 (40 clusters, same make-up) are placed by the
  flow before the tree, with LVT flops (worst register 23.9 um from a
  complete cluster in the release run).
- The flow's reading leaves the setup of the free test inputs out of repair,
  since sign-off holds them in func. Release 2.0's shift mode holds
  `scan_en` at 1 as well, so no signed-off mode times it (Open items).
- The ECO stage on the routed database repairs hold to 15 ps and keeps 15 ps
  of setup on the paths that it buffers (`flow/fast/eco.tcl`).

The table gives the grade (its release run, made from commit 9bbd5ac:
sign-off of `agg_slice_fast` and the project's own checks) against release
1.3 (its release run, runs/release_1_3.rst). Figures that rest on the
FakeRAM views are estimates.

| Figure | Release 1.3 (943 ps) | Grade, release run (870 ps) |
|---|---|---|
| Verdict | SIGNOFF PASS, with the release bars | SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants and gatesim, all on the locked bench's counters run; with the release bars SIGNOFF FAIL, 25 passed, record 17 of 17, the same four checks failed |
| Setup, func, SS / TT / FF | +21.5 / +147.2 / +203.4 ps | +12.6 / +99.3 / +151.7 ps |
| Setup, shift, SS | +891.4 ps | +833.7 ps |
| Hold, worst, SS / TT / FF | +18.3 / +10.9 / +3.7 ps | +24.2 / +17.1 / +7.3 ps |
| Power (workload, TT) | 41.42 mW | 44.85 mW |
| Macro power in the IR run, accumulator and state macros | 3.01 to 3.02 mW, 2.99 mW (release 1.0) | 3.25 to 3.27 mW, 3.23 mW (floors 3.25 and 1.09 mW) |
| Static IR drop, VDD / VSS | 2.29% / 1.71% | 2.56% / 1.89% |
| placed_cells, synthesized cells | 39,767, 32,720 | 44,015, 35,355 |
| Hold buffers | 2,314 (release 1.0) | 4,307 |
| SLVT share | 14.2% | 11.5% |
| Insertion, SS / FF (routed) | 293.0 / 186.4 ps | 299.1 / 193.1 ps |
| Register skew, SS / FF | 49.4 / 37.8 ps | 46.1 / 37.6 ps |
| Port registers from the mean, SS | 23.9 ps (limit 47.2) | 20.5 ps (limit 43.5) |
| Clock-pin slew at TT | 39.2 ps | 54.5 ps (limit 60) |
| Track share M6, M7 | 10.8%, 21.8% | 10.8%, 21.8% |
| Wire, vias | 427,464 um, 432,460 | 429,394 um, 455,097 |
| Spare distance, worst register | 27.7 um | 23.9 um (limit 40) |
| Time to the verdict | 4 h 25 min for releases 1.0 to 1.3 from an empty folder | 2 h 56 min from an empty folder to the sign-off verdict, with the ECO stage run twice, on a shared machine |

The locked bench of release 1.3 fails its counters run at 870 ps on the RTL
of 1.3 as on the grade's: its model bounds a ring write's landing by windows
fixed in core cycles, which the 4.0 ns ring clock outlasts at 870 ps. The run
stays failing and is listed in `signoff/pending` with the coverage and mutant
checks that need it. `signoff/agg_slice_fast_function.toml` runs it at 943 ps
and every other run at 870 ps: bench 16 of 16, 100% of lines and branches,
default draw 30 of 30 and 18 of 20, seeds 1 to 3: 29, 28 and 30 of 30, 19,
18 and 20 of 20. The survivors that release 1.3's draws did not leave (an
unreachable bit of the credit select, two carry terms of one adder lane each)
are listed in `signoff/pending` with their causes (runs/fast_0.rst,
runs/fast_1.rst).

## Releases 1.4 and 2.1: the handshake mend, new layouts

Releases 1.4 and 2.1 make two changes to both grades and are laid out again
from RTL (plan, section 15):

- The register handshake keeps an access open for the ring cycle after the
  ring side takes the read data (a flop of request and synchronized
  acknowledge, cleared by the ring reset). A core reset of minimum length can
  cut the acknowledge to one ring cycle, and the poll that straddled the load
  of the read data then returned a torn value. It now comes back BUSY
  (interface specification, section 9.3).
- The shift mode holds `scan_mode` alone, so shift, capture and the
  scan-enable tree to every SE pin and clock-gate test pin are timed at the
  10 ns test clock at every corner (`constraints/1_4/shift.sdc`,
  `constraints/2_1/shift.sdc`).

The change is `eco/handshake/handshake_rtl.patch`, which make applies to
copies of the 1.3 RTL (`build/r14/src`) and of `rtl_fast/`
(`build/r21/src`), and the bench is release 1.3's with the case
`core_reset_read_poll_straddle` added by `eco/handshake/handshake_tb.patch`.
The case fails on the RTL of 1.3 and 2.0 and passes on the patched copies
(runs/own_checks.rst). Release 1.4 is laid out by the stages of the 870 ps
grade at 943 ps, with release 1.0's die and pins and the spares of release
1.2 placed by the flow (`flow/release_1_4/config.mk`). Release 2.1 is laid
out by the flow of release 2.0, whose ECO stage also splits loads near their
slew limit at any corner onto a buffer of their own
(`flow/release_2_1/eco.tcl`). The sources, constraints and flow scripts of
releases 1.0 to 2.0 are unchanged.

The table gives release 1.4 against release 1.3 and release 2.1 against
release 2.0, each from sign-off's figures and the project's own checks in its
release run (runs/release_1_4.rst, runs/release_1_3.rst,
runs/release_2_0.rst).

| Figure | Release 1.3 | Release 1.4 | Release 2.0 | Release 2.1 |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS, with the release bars | SIGNOFF PASS, 28 passed; with the release bars 29 passed, record 17 of 17 | SIGNOFF OPEN, 24 passed | SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants and gatesim, all on the locked bench's counters run; with the release bars SIGNOFF FAIL, 25 passed, record 17 of 17, the same four checks failed |
| Setup, func, SS / TT / FF | +21.5 / +147.2 / +203.4 ps | +13.1 / +135.0 / +188.8 ps | +12.6 / +99.3 / +151.7 ps | +14.5 / +116.8 / +166.0 ps |
| Setup, shift, SS | +891.4 ps | +896.4 ps | +833.7 ps | +817.8 ps |
| Hold, worst, SS / TT / FF | +18.3 / +10.9 / +3.7 ps | +11.0 / +13.4 / +9.4 ps | +24.2 / +17.1 / +7.3 ps | +13.6 / +13.9 / +5.4 ps |
| `scan_en` timed in shift | no | yes, hold +71.2 ps at FF | no | yes, hold +73.3 ps at FF |
| Power (workload, TT) | 41.42 mW | 41.47 mW | 44.85 mW | 44.94 mW |
| Static IR drop, VDD / VSS | 2.29% / 1.71% | 2.33% / 1.69% | 2.56% / 1.89% | 2.57% / 1.88% |
| placed_cells, synthesized cells | 39,767, 32,720 | 41,027, 33,057 | 44,015, 35,355 | 44,899, 35,685 |
| SLVT share | 14.2% | 13.2% | 11.5% | 11.3% |
| Insertion, SS / FF (routed) | 293.0 / 186.4 ps | 292.7 / 188.5 ps | 299.1 / 193.1 ps | 309.0 / 201.7 ps |
| Register skew, SS / FF | 49.4 / 37.8 ps | 46.2 / 37.0 ps | 46.1 / 37.6 ps | 58.9 / 48.6 ps |
| Port registers from the mean, SS | 23.9 ps (limit 47.2) | 23.1 ps (limit 47.2) | 20.5 ps (limit 43.5) | 36.5 ps (limit 43.5) |
| Clock-pin slew at TT | 39.2 ps | 41.5 ps | 54.5 ps | 59.5 ps (limit 60) |
| Scan chains | 8 of 982 to 999 | 8 of 985 | 8 of 1,001 to 1,002 | 8 of 1,001 to 1,002 |
| Spare distance, worst register | 27.7 um | 28.7 um | 23.9 um | 26.3 um |
| Wire, vias | 427,464 um, 432,460 | 425,716 um, 435,340 | 429,394 um, 455,097 | 435,011 um, 464,127 |

Release 2.1's tree came out with less margin than release 2.0's, from the
same settings: the worst register clock pin has 59.5 ps of slew at TT against
sign-off's 60 ps, and the port registers lie within 36.5 ps of the mean at SS
against 43.5 ps. Both pass. The locked bench's counters run fails at 870 ps
as in release 2.0 and stands in `signoff/pending`; with that run at 943 ps
(`signoff/agg_slice_2_1_function.toml`, run r21_function) the bench passed
16 of 16 items, coverage reached 414 of 414 lines and 114 of 114 branches,
and the mutant draw caught 30 of 30 and 18 of 20.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs OpenROAD with OpenSTA, Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
and OpenROAD-flow-scripts with its ASAP7 platform. `make model` needs the
Debian package `rumur`.

## Use

The test command is `make ci`, which `.ci/run` calls.

| Command | Does |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks of releases 1.0, 2.0, 1.4 and 2.1, beside the flows of releases 1.4 and 2.1 through placement with their log, floorplan and track-share checks and early sign-off runs (16 passed, 0 failed in 32 minutes in a rehearsal on commit 264c217 from a fresh clone with an empty home folder, beside the release run's sign-offs of releases 1.1 to 1.3, at a load of about 20 on 15 cores); the ECO releases 1.1 to 1.3 are checked by their own sign-off targets, outside CI |
| `make place` | derived stack, synthesis, floorplan, scan swap, placement and chain stitching |
| `make cts`, `make route`, `make gds` | the later stages, each gated on the one before |
| `make signoff` | every stage to GDS, the whole sign-off run, the project's own checks and the hand-off views; `SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv` |
| `make views` | GDS, abstract LEF, SDC of both modes, netlist, and SPEF and Liberty model for SS, TT and FF, under `build/views`, each read back by the tool that takes it |
| `make eco-src` | the RTL and bench of release 1.1: the committed sources with the patches of `eco/` applied, under `build/eco/src` |
| `make eco-synth`, `make eco` | synthesis of the 1.1 RTL with the 1.0 settings, then the functional ECO on release 1.0's final database |
| `make eco-final`, `make eco-gds` | the final report and the GDS of the ECO database, under `build/eco/flow` |
| `make signoff-1.1` | release 1.0's flow where it is not current, the ECO to GDS, the sign-off run of `signoff/agg_slice_1_1.toml`, the project's own checks on the ECO database, the rerouted-net list and the views of 1.1 |
| `make views-1.1` | the views of release 1.1 under `build/eco/views`, each read back, with the abstract's pins compared to release 1.0's |
| `make spare-place`, `make spare` | the spare clusters placed into release 1.1's final database, then the tie nets routed with every start wire held, under `build/spare/flow` |
| `make spare-final`, `make spare-gds` | the final report and the GDS of the spare database |
| `make spare-nets`, `make spare-distance`, `make spare-cost` | the nets whose wires differ from release 1.1's, the distance of every register to a complete cluster, and cells, area and leakage at TT and SS against release 1.1 |
| `make signoff-1.2` | releases 1.0 and 1.1 where they are not current, the spare ECO to GDS, the sign-off run of `signoff/agg_slice_1_2.toml`, the project's own checks on the spare database and the views of 1.2 |
| `make views-1.2` | the views of release 1.2 under `build/spare/views`, each read back, with the abstract's pins compared to release 1.0's and the spares counted in the netlist |
| `make metal-src` | the RTL and bench of release 1.3: those of 1.1 with the patches of `eco/saturated/` applied, under `build/metal/src` |
| `make metal-edit`, `make metal` | the operations of `eco/saturated_fix.txt` on release 1.2's final database, then the changed nets routed on M2 to M5 with every other wire held, under `build/metal/flow` |
| `make metal-final`, `make metal-gds`, `make metal-synth` | the final report and GDS of the fixed database, and the synthesis of the 1.3 RTL that sign-off's equivalence check reads |
| `make metal-nets`, `make metal-map`, `make metal-timing`, `make metal-cost` | the nets whose wires differ from release 1.2's against the plan's list, the spare map of 1.3, the slack of every new path and the tapped nets' load, and wire, vias and masks of the changed nets |
| `make signoff-1.3` | releases 1.0 to 1.2 where they are not current, the metal fix to GDS, the sign-off run of `signoff/agg_slice_1_3.toml`, the project's own checks on the fixed database and the views of 1.3 |
| `make views-1.3` | the views of release 1.3 under `build/metal/views`, each read back, with the abstract's pins compared to release 1.0's |
| `make fast-constraints` | the grade's SDC of both modes, derived from the 1.06 GHz SDC with the period set to 870 ps; `make check-fast-constraints` fails when the committed copy differs |
| `make fast-place`, `make fast-cts`, `make fast-gds` | the stages of release 1.0 for the 870 ps grade, on `rtl_fast/` with `flow/fast/config.mk`, under `build/fast/flow`; every check target of release 1.0 runs on the grade as `make fast-TARGET` |
| `make path-classes CLASSES_ODB=...` | setup slack at 870 ps by path class on any placed or routed database |
| `make signoff-fast` | the grade to GDS, the sign-off run of `signoff/agg_slice_fast.toml`, the project's own checks on the grade's final database and the views of the grade |
| `make views-fast` | the views of the grade under `build/fast/views`, each read back, with the abstract's pins compared to release 1.0's |
| `make r14-src`, `make r21-src` | the RTL and bench of releases 1.4 and 2.1: the 1.3 sources and `rtl_fast/` with the patches of `eco/handshake/` applied, under `build/r14/src` and `build/r21/src` |
| `make r14-place`, `make r14-gds`, `make r21-place`, `make r21-gds` | the grade's stages for release 1.4 (943 ps) and release 2.1 (870 ps), under `build/r14/flow` and `build/r21/flow`; every check target of release 1.0 runs on them as `make r14-TARGET` and `make r21-TARGET` |
| `make signoff-1.4`, `make signoff-2.1` | each release to GDS, its sign-off run (`signoff/agg_slice_1_4.toml`, `signoff/agg_slice_2_1.toml`), the project's own checks on its final database and its views |
| `make views-1.4`, `make views-2.1` | the views of each release under `build/r14/views` and `build/r21/views`, each read back, with the abstract's pins compared to release 1.0's |
| `make model` | the protocol models, outside CI |

## Documents

The specification and plan are in `doc/`: the interface specification (ports,
fields, slot rules, registers and resets), the plan (pipeline, memories,
floorplan, clocks and budgets), the design review and the integration notes.
The runs and their records are in `runs/`.
