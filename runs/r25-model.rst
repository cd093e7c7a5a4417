r25-model: protocol models under make model
===========================================

``make model MODEL_THREADS=3`` with rumur 2025.02.02 (Debian package), on the model sources of commit
a23e3d8, which are unchanged since. The whole target took 5 minutes 3 s of wall time.

::

    model messages: PASS,       6723877 states, 23865948 rules fired in 131s.
    model messages_old_upgrade: FAILS AS EXPECTED (two exclusive owners),       65141 states, 207363 rules fired in 0s.
    model messages_full_set: FAILS AS EXPECTED (empty fallback),        3958 states, 10640 rules fired in 0s.
    model bank_pipeline: PASS,  1869150 states, 43107335 rules fired in 153s.
    model bank_pipeline_drain_merge: FAILS AS EXPECTED (stored row differs from the newest write-back),         787 states, 2931 rules fired in 0s.

Both models pass, each within the five-minute limit of the target, and each variant that brings back a
dropped rule fails on the property that it must break. The plan's Protocol models section records what
each model leaves out. The tool was not installed on this machine before the run and was installed from
the distribution's package, as the target's message asks.
