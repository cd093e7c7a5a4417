r13: clones of ICGx3 driving their flops directly
=================================================

Same placement flow as r12, with every gate and clone made ICGx3 (LVT), and the tree built from the
two clock roots only (``clock_tree_synthesis -clk_nets``), so that no buffer stands behind a clone::

    [INFO CTS-0010]  Clock net "core_clk" has 3394 sinks.
    [INFO CTS-0018]     Created 924 clock buffers.
    leaf balancing: 2005 leaves, arrival 412.9 to 603.3 ps, median 468.1, target 476.0
    leaf balancing pass 3: 0 stages added, earliest leaf 12.5 ps before the target
    leaf balancing: 885 stages in all; arrival now 463.5 to 603.3 ps
    [INFO RSZ-0046] Found 10060 endpoints with hold violations.
        0 | ... | -126.979 | -57756.746 | u_bank_7.bank_result_addr[40]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 12932 hold buffers.
    Design area 35470 um^2 56% utilization.
    worst slack max -1.23
    worst slack min -99.95

After balancing, 1,933 of the 2,005 leaves arrive within 460 to 500 ps at SS (against 375 to 650 in
r07). The 20 latest are clones whose flops lie far apart: the clone of bank 7's result gate drove 9
flops through 52.7 fF, with 230 ps of slew and 37 ps of wire to the last flop::

     9   52.7  229.9   97.7  550.8 ^ u_bank_7.u_result_gate.u_cell_clone5/GCLK (ICGx3_ASAP7_75t_L)
               249.4   37.1  587.9 ^ u_bank_7.bank_result_addr[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Hold repair stopped at its default buffer budget (20% of the instances) with the scan inputs behind
those clones up to 100 ps short and the write inputs of bank 5's vector memory 36 ps short.

Fix for r14: a clone's flops also lie within 30 um (width plus height), and hold repair may use up
to 40% of the instances.
