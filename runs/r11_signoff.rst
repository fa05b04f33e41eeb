R11 full sign-off run with the pending list of run R10
======================================================

``signoff run`` (no ``--record``) on the same layout as run R10 (commit
f8445b4), six cores, both modes, every corner, 56 minutes (other runs shared
the machine).

Verdict: SIGNOFF FAIL, 28 checks passed, ``record`` among them (20 of 20
figures within 2% of runs/signoff.csv). The only failing items::

  FAIL  clocks       16 of 18 items passed
        fail pending/slew/func/TT: nothing fails under the pending row
             magpie_tsu:clocks:slew/func/TT: remove the row
        fail pending/slew/shift/TT: nothing fails under the pending row
             magpie_tsu:clocks:slew/shift/TT: remove the row

Diagnosis: the run R10 record says that the three stale rows were removed,
but only the port buffer and DRC rows were; the two clock slew rows stayed
in signoff/pending by mistake. Every check item of the design passed again,
with the same figures as run R10.

Fix: the two rows are removed. signoff/pending now holds only the size row,
whose key names no check item.
