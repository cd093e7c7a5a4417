r03: outline for 53% at 16 collectors
=====================================

``make synth`` on the committed RTL with ``COLLECTORS = 16`` (commit e5ed465, slow-corner libraries,
LVT, RVT and SLVT) gave 84,956 cells, 19,679 flip-flops and 172 clock gates::

    84956 3.16E+04 cells
    19679 5.74E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\saffron_dir': 31591.782160

The outline counts the standard cells of the scan-inserted netlist and the macros by their LEF
outlines. The floorplan swaps every DFFHQNx1 (0.2916 um2) for SDFHx1 (0.3645 um2), so scan adds
19,679 x 0.0729 = 1,435 um2.

=============================================  ===========
figure                                          um2
=============================================  ===========
standard cells, synthesized                     12,017
scan flops, added area                          1,435
standard cells, scan-inserted                   13,451
macros (8 x 256x128, 12 x 256x64, 2 files)      19,999
core area for 53%                               63,114
=============================================  ===========

At 1.6:1 this is 317.8 x 198.6 um. The core is rounded to whole rows (736 x 0.27 um = 198.72 um) and
whole sites (5,886 x 0.054 um = 317.844 um), and the die to 322.368 x 203.04 um, which is
1,679 x 0.192 um wide (three M7 pitches). The core then holds 33,450 um2 at 52.96%.

=========================  =====================  =====================
outline                     trial, 24 collectors   this run
=========================  =====================  =====================
core, um                    291.06 x 182.25        317.844 x 198.72
die, um                     295.296 x 186.57       322.368 x 203.04
die area, um2               55,094                 65,454
north band, um              56.25                  72.72
bank channel, um            20                     24
west band, um               71.3                   82.1
=========================  =====================  =====================

The bands follow the core. The bank array stays flush east and flush south, so the north band takes
the added height (72.72 um). With the width to spare the bank channels are widened back to 24 um, the
figure that the first plan had before the trial outline forced 20 um, because each channel carries
the logic of two banks. The west band takes the rest (82.1 um). The scheduler column is one
channel wide, and each coarse table is centred in its quarter of the core height.

The flow ran from a copy of the RTL taken at e5ed465 under ``build/``, because ``rtl/dir_port.sv``
was being edited in the working tree during the run. Commit 77db24d later rewrote the coarse entry
select in that file with constant part-selects, which gives the same function. The netlist is
therefore not from the HEAD RTL, and only the equivalence check of a full sign-off run confirms
that it matches.
