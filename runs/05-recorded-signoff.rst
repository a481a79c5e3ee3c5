..
   ===========================================================================
   05-recorded-signoff.rst  Sign-off with the unread inputs listed
   ===========================================================================

=====================================
Run 05: Recorded sign-off
=====================================

The full sign-off ran again on the same layout (commit 986456c, layout
unchanged since 213ccd4) with the unread APB input bits listed, the recovery
miss in ``signoff/pending`` and ``--record``, which wrote
``runs/signoff.csv``. It took 39 minutes on 8 cores.

::

   PASS  structure    7 of 7 items passed
   FAIL  slack        38 of 39 items passed (pending)
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN itabirite_rdc (not signed off): 28 passed; open: slack;
     not applicable: frozen, rebuilt, levels, faults, record

Every check but the pending recovery item passed. The figures equal those of
run 04 (``runs/04-first-signoff.rst``), since the layout did not change. The
record check reads ``runs/signoff.csv`` from the next run on.
