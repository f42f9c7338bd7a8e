h01: hand-off views from runs p14 and t09
=========================================

``make handoff`` ran in the clean checkout of runs p14 and t09, at b5b31b9 (only records
and documents changed after 409d4c0), in about seven minutes at four threads. It built
the 49 files of build/handoff, with their checksums, and failed one step of 47:

.. code-block:: text

    handoff: flat FAILED in 1 s, log in build/handoff_work/logs/flat.log
        FLAT FAIL: 0 port groups violate, 3 budgets are exceeded, 0 sessions miss in the whole design
    handoff: 46 passed, 1 failed, logs in build/handoff_work/logs
    HANDOFF FAIL build/handoff

The failed step is the flat verdict against the plan's budgets (runs f04 and f05). Every
other check passed: each level's abstract against its database, each GDS against its
database, each level's parasitics against sign-off's at each corner, and each timing
model against the level's own timing at its ports, for example:

.. code-block:: text

    MODEL PASS build/handoff/dbf_partition/dbf_partition_slow_1p08V_125C.lib: 573 arcs within 2 ps

The partition's models pass now that ``flow/views.tcl`` reads the parasitics after the
constraints (f644e1c); with the order reversed they were up to 92 ps off. The second
build for the byte-for-byte comparison (``HANDOFF_REPEAT``) was not run on these
databases, and ``make handoff-bad`` was not run in this checkout.
