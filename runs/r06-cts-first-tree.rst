r06: first clock tree, stopped
==============================

``make cts`` built the tree with the memories' clock pins taken off, hung them back on register
leaves, read the constraints again with ``clock_tree_built`` set, and started repair. Repair began
at::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 174 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1722 sinks.
    [INFO CTS-0036]  inserted 55 delay buffers
     253.73  989.28 latency
             735.56 skew
    [INFO RSZ-0094] Found 968 endpoints with setup violations.
           0* | ... | -249.137 |  -125522.0 |   -67862.7 |    968 | u_bank_7.merge_vectors\[64\]$_DFF_P_/D

No repair closes 250 ps of clock skew, so the run was stopped and the tree rebuilt in a scratch
session to read the clock paths (``r06-cts-paths.txt``). Two faults showed:

- With the memories off, the builder's macro tree holds the 172 clock gates. It balanced the
  register tree to the gates' input pins and put seven BUFx12 delay buffers (220 ps) at the root of
  the register tree, so the free registers arrived about 680 ps and the gated ones about 490 ps.
  The gated subtrees below the gates are as deep as the register tree, so no delay was needed.
- The memory clock pins were hung by the macro's origin, not its pin. Four memories of banks 5 and 6,
  whose pins face two different channels, landed on one leaf (``clknet_leaf_197_core_clk_regs``),
  and the wire to them added 200 ps: the vector macro of bank 6 was clocked at 989 ps.

Fix for the next run: ``clock_tree_synthesis -no_insertion_delay``, and each memory clock pin joins
the leaf of the flop nearest to the pin itself, with at most one memory on a leaf.
