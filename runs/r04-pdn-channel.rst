r04: power grid stopped at the first 53% outline
================================================

The first floorplan of the 53% outline used the widest core that fits the die, 317.952 um
(5,888 sites), which leaves 2.256 um on the east side. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (320.1120, 200.8890) on M6 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channel is the whole core, so no macro position caused it. The floorplan was repeated in a
scratch folder, with one size changed at a time:

==================================  =========================
core (width x height, um)            pdngen
==================================  =========================
291.06 x 182.25 (trial)              clean
291.06 x 198.72                      clean
317.952 x 182.25                     PDN-0179
317.952 x 198.72                     PDN-0179
317.844, 317.736, 317.682 x 198.72   clean
==================================  =========================

So the fault follows the core width alone: the straps of the core grid end too near the core's
east edge at 5,888 sites. The strap was not identified, and 5,886 sites (317.844 um) were taken. The die
width stays 322.368 um, so the reserved-track pattern is unchanged, and utilization moves from
52.94% to 52.96%.

Still open: pdngen reports 11 missing M4 to M5 vias on VSS at x = 90.18 um, over the address store
(``fakeregfile_32x46``) at the north band's west end. check_power_grid passes on both nets.
