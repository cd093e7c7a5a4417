r34: sustained lookups against the share of invalidating requests, RTL simulation
=================================================================================

The workload run gives 3.104 lookups a cycle with 5% of the requests invalidating, the workload of the
interface note (Latency and throughput). The specification asks for three sustained lookups a cycle on
uniform addresses and sizes the collectors for 0.4 invalidating requests a cycle, which is 13% of three
lookups. This run raises the share and keeps the rest of the workload as it is: uniform addresses over
4,096 lines of one slice, four ports that always have a request, counts 1 to 4, and every ack returned
60 cycles after its multicast.

Commands
--------

Commit 92612c5 (RTL of 0939631). Its bench takes ``+workload_invalidating_pct=N`` (default 5). The
bench was built with Verilator 5.046 as ``make occupancy`` builds it, at two threads and without the
monitor::

    verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
      -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module saffron_dir_tb \
      --Mdir OBJ -o bench $(cat rtl/files.f) models/*.v tb/cells/*.sv tb/saffron_dir_tb.sv
    OBJ/bench +verilator+seed+1 +test=workload +period_ns=1.25 +seed=S +workload_invalidating_pct=N

N was 5, 7, 10 and 13, and S was 1 and 2 (1 to 4 at 5%). For 32 collectors the same command built a
copy of ``rtl/`` in which only the default of ``COLLECTORS`` in ``saffron_dir.sv`` was changed from 16
to 32. That is a measurement build, not a change of the design, and the bench overrides no parameter.
Every run was repeated with ``tb/collector_occupancy.sv`` in the build, which reads the collectors'
busy flags. Each of those runs printed the same lookup figure as the run without it, and all 44 runs
(the bench's own seed at 5% among them) ended with BENCH PASS, and OCCUPANCY PASS with the monitor.

At the default share the bench of 92612c5 prints the same lines as that of 0939631 in all twelve runs
of ``design.json`` (sustained 3.104, dropped updates 11.07%, saturation 0.206, BENCH PASS in each).
The workload run only adds two INFO lines.

Results
-------

Lookups a cycle over the 4,000-cycle window (``FIGURE sustained_lookups_per_cycle``), lowest to highest
over the seeds:

==================  =======================  ================  ================
invalidating share  share measured           16 collectors     32 collectors
==================  =======================  ================  ================
5%                  4.7 to 5.1%              3.067 to 3.148    3.119 to 3.147
7%                  6.9 to 7.0%              2.702 to 2.713    2.808 to 2.911
10%                 9.9 to 10.3%             1.999 to 2.002    2.463 to 2.513
13%                 12.4 to 13.6%            1.506 to 1.567    2.074 to 2.115
==================  =======================  ================  ================

The measured share is collections over lookups in the window. The bench's own seed (no ``+seed``)
gives 3.104 at 5% with 16 collectors, the sign-off figure, and 3.148 with 32. The target of 3.0 is met
at 5% only.

The bench's lines at 13%, seed 1, with 16 collectors::

    FIGURE sustained_lookups_per_cycle 1.567
    INFO workload: 0.207 collections and 1.456 acks per cycle in the window
    INFO workload: on average 11.93 requests await their first multicast and 14.26 collections their last ack
    INFO workload: req_ready low in 60.8% of port cycles, 31.9% with eight invalidating requests open, 7.9% else with four awaiting a multicast
    OCCUPANCY releases per cycle 0.2100, busy collectors 15.79, released x held 15.87

and with 32::

    FIGURE sustained_lookups_per_cycle 2.115
    INFO workload: 0.267 collections and 2.466 acks per cycle in the window
    INFO workload: on average 2.42 requests await their first multicast and 21.08 collections their last ack
    INFO workload: req_ready low in 47.1% of port cycles, 27.7% with eight invalidating requests open, 0.0% else with four awaiting a multicast
    OCCUPANCY releases per cycle 0.2660, busy collectors 23.08, released x held 23.14

Cause
-----

Every port always has a request, so a port accepts exactly in the cycles in which its ready is high,
and in every run the lookups a cycle equal four times the share of port cycles with ready high (1.567
against 4 x 0.392). The bench sorts the cycles with ready low by what the pins show. Either the port
has eight invalidating requests open, so no completion credit is left, or else four or more of them
still await their first multicast, so the lane credits may be gone, or neither, and then the input
queue is full behind a bank conflict. The busy collectors come from the monitor. Seed 1:

=====  ==========  ===========  ==========  ==============  ==========  ==========  ===========
share  collectors  collections  busy        awaiting first  ready low,  ready low,  ready low,
                   a cycle      collectors  multicast       completion  lane        input queue
                                                            credits     credits
=====  ==========  ===========  ==========  ==============  ==========  ==========  ===========
5%     16          0.153        13.15       2.22            2.4%        0.2%        20.7%
7%     16          0.191        15.28       5.79            7.3%        2.6%        22.3%
10%    16          0.204        15.79       10.34           22.9%       5.6%        21.5%
13%    16          0.207        15.79       11.93           31.9%       7.9%        21.0%
5%     32          0.153        12.46       1.52            1.3%        0.0%        20.4%
7%     32          0.205        17.42       2.00            6.9%        0.0%        20.3%
10%    32          0.253        21.10       2.34            17.4%       0.0%        21.0%
13%    32          0.267        23.08       2.42            27.7%       0.0%        19.4%
=====  ==========  ===========  ==========  ==============  ==========  ==========  ===========

The input queue holds a port back in about 21% of its cycles at every share. This is the bank
conflict loss that is already in the 3.1 lookups at 5%. The cycles that grow with the share are those
in which the port lacks a credit.

With 16 collectors the collectors are the limit. From 10% on the monitor reads 15.79 busy, and the
other 0.21 is the free cycle that every collector spends before it is given out again, as in the
saturation run (r24). The collections level off at 0.20 to 0.21 a cycle, the saturation run's 0.206.
The requests then queue for a collector, 10 to 12 of them awaiting their first multicast against 2.2
at 5%. A waiting request keeps both its credits, so its port runs out of lane or completion credits.
Its ready then falls for NOTEs as well, because a port needs a credit of each kind to be ready and does
not look at the opcode (interface note, Flow control).

With 32 collectors they are not all busy (23.08 at 13%), and requests wait for one about as long as at
5% (2.42 awaiting against 1.52). The ports are held by their completion credits instead. A credit is
taken at acceptance and returned at the completion handshake. By Little's law on the bench's lines,
a request spends (2.42 + 21.08) / 0.267 = 88 cycles from acceptance to its last ack at 13%, and a few
more to its completion, against 83 to 88 at 5%. The collector is held 86.98 cycles, 69.43 of them from
multicast to first ack, because acks queue at the four ack ports, mostly behind fallback broadcasts
(9.4% of collections take one). A port therefore has 5.9 or more of its eight credits out on average,
and all eight in 27.7% of its cycles, in which its NOTEs wait as well. So 32 collectors, the most that
the specification accepts, do not reach 3.0 above 5% either.

Not measured
------------

- Two seeds a share (four at 5%) and one 4,000-cycle window a run. The spread over the seeds is up to
  0.10 lookups a cycle at 7% with 32 collectors.
- RTL only, in Verilator. No netlist was simulated.
- Only 16 and 32 collectors, and only the share was changed. More completion credits, a ready that
  lets NOTEs pass while a credit kind is empty, and a jittered round trip were not tried.
- The lane column is an upper bound, since a request counts as awaiting until its multicast, which
  comes after its lane credit is returned. Ready is a register, so in the edge that returns a credit
  the cycle can fall into the input-queue column instead.
- The monitor's window (3,000 cycles from 1,500 after the first invalidating request) is not exactly
  the bench's window, and it reads the collectors' internal signals.
