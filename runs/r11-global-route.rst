r11: global route with repair
=============================

``make global-route`` on the r09 tree (12,160 hold buffers already in). Global routing took 11
minutes, most of it in overflow iterations, and ended clean::

    M2             1158875        376525           32.49%             0 /  0 /  0
    M3             1567597        560630           35.76%             0 /  0 /  0
    M7              747959          6001            0.80%             0 /  0 /  0
    Total          7103700       1637506           23.05%             0 /  0 /  0
    worst slack max -60.03
    worst slack min -97.36
    tns max -11570.08

Setup at SS fell from +0.4 ps (placement parasitics) to -60 ps on 395 endpoints. The worst paths
(``r11-global-route-paths.txt``) all start at ``u_issue.g_capture[7].port[0]`` and end in lane queue 2
(``u_issue.g_queue[2].g_entry[*].data[*]``): 18 levels and 1,182 ps of data, launched at 573 ps and
captured at 473 ps, so the 100 ps between the two gated branches is the whole miss. Repair then met
setup::

         final |  1 | 92 | 76 | 1 | 5 | +0.0% | 0.424 | ... | 0.0 | 0 | u_bank_4.merge_valid$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 5045 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -97.355 | -31076.059 | u_bank_0.g_entry[1].entry_entries[0]$_DFF_P_/SI

=====================  ===========  =====================  =================
figure                  after tree   global route, before   after setup repair
=====================  ===========  =====================  =================
WNS at SS, ps           +0.4         -60.0                  +0.4
TNS, ps                 0            -11,570                0
worst hold, ps          -108.9       -97.4                  -97.4
overflow                             0                      0
=====================  ===========  =====================  =================

Hold repair with a 10 ps margin then ran 33 minutes without finishing a pass, and the run was ended
to report, so no global-route database was saved and detailed routing, fill, GDS and views were not
run. The next run starts again from placement repair (``flow/resize.tcl`` now buffers the scan
enable) and needs the clock fixes listed in r09 before hold repair can finish.
