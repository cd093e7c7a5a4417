r16: extraction, ECO and the first whole sign-off run
=====================================================

``make final`` on the r15 routing (commit 29a401c) extracted the routed wires and timed both corners::

    worst slack max -37.28
    worst slack min -1.02
    tns max -1151.23
    Design area 35873 um^2 57% utilization.

Setup fell from -1.3 ps at global route to -37.3 ps after extraction, on 133 endpoints. The worst
paths run from the issue unit's capture registers into lane queue 2 and from bank 2's lookup address
into its merge registers, the two paths named as longest in the plan.

A whole ``signoff run`` on a copy of that database (``-j 8``, started at once, before the ECO) gave
these failures among the checks that had finished::

    FAIL  electrical   slew: 68 pins over; worst scan_out_gate_11/B 0.6784 ns (at most 0.32)
                       port_buffers: scan_in[0], scan_in[12], scan_in[1], scan_in[2] meet logic with no buffer
    FAIL  slack        setup/func/SS: -0.037284 ns ... 133 of 43864 endpoints miss
                       hold/func/FF: -0.001025 ns ... to u_bank_0.u_tags.u_macro/wd_in[31]; 4 endpoints
                       removal/shift/SS: -0.098781 ns, rst_n to u_core_reset_sync.release_stages[0]/RESETN
                       hold/shift/SS: -0.35026 ns, u_registers.cfg_rdata[10]/QN to u_registers.read_data[11]/SI
                       output_hold/shift/SS: -0.21419 ns, u_registers.cfg_rdata[11]/QN to cfg_rdata[11]

Causes, as read from the paths:

* The 16 scan-out gates took ``scan_en`` from its port net, which became one long net with 0.68 ns of
  slew. Repair had also removed the port buffers of four scan inputs.
* In shift mode ``scan_clk`` drives both clock trees. The register clock's tree is about 300 ps
  shorter than the balanced core tree, and chains run from register-port flops into core flops, so
  the scan inputs behind them miss hold by up to 350 ps and the register outputs miss their hold
  budget. Only functional mode was repaired in the flow.
* The resets in shift mode had a minimum input delay of 0 against the mean clock arrival, which left
  the synchronizers' release 99 ps short of removal.

The ECO stage (``flow/eco.tcl``) then swapped cells between threshold flavours on the routed database,
which moves no cell and keeps every wire::

    [INFO RSZ-0051] Resized 39 instances: 0 up, 0 up match, 0 down, 39 VT
    worst slack max 5.45

The other checks of that run passed: lock, placement, size, structure, design, equiv, bench, grid,
crossings, parasitics, corners, coverage, lvs (no LVS deck for the kit: wires traced to pins), power
and macros. The project's own checks on the same database passed for SLVT share (8.09%), reserved M7
tracks (no shape on 1,679 tracks), four-state reset simulation (netlist and RTL) and the scan shift
through all 16 chains, and failed the clock skew limits (see the README).
