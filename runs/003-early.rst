Run 5: early sign-off on the placed design
==========================================

``signoff run --early`` on run 4's placed DEF, with ideal clocks and no
parasitics, judged the constraints of both modes and the taps.

::

    PASS  placement    2 of 2 items passed, 42 s
    PASS  exceptions   3 of 3 items passed, 687 s
    PASS  constrained  19 of 19 items passed, 689 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 694 s

It took 11.5 minutes at four cores. Slack, clocks, port budgets against the
built tree and the reference pins are not judged by an early run.
