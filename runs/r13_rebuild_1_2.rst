r13: release 1.2 rebuilt from its commit
========================================

Run r13 is ``make rebuild-release RELEASE=1.2``, the target that rebuilds a
release from its own commit (``scripts/rebuild_release.sh``, commit 2601dc8),
on 2026-12-24 from 14:55 to 16:34 UTC. It cloned the repository at commit
2665da1 into ``build/release-1.2/src`` with an empty build folder and ran that
commit's ``make signoff SIGNOFF_ARGS=--record``, which rebuilt releases 1.0,
1.1 and 1.2 and ran the sign-off command and every own check of release 1.2.
It shared the machine with the development runs of release 2.0 (run r12).

That ``make signoff`` exited 0 after 99 minutes:

.. code-block:: text

   SIGNOFF PASS trk_ant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk_bank: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS trk_ant-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS trk_bank-eco2: 30 passed; not applicable: lock, rebuilt, faults, record

The figures that it recorded were then held to the record commit of release
1.2 (36ae938), and its GDS to ``runs/release_gds.sha256``:

.. code-block:: text

   ok trk_ant-eco2 setup_slack_ns: recorded 0.10377, rebuilt 0.10377
   ok trk_bank-eco2 setup_slack_ns: recorded 0.179562, rebuilt 0.179562
   ok trk_ant GDS build/eco2/trk_ant/final.gds: ae1dbda4a7dc, recorded ae1dbda4a7dc
   ok trk_bank GDS build/eco2/trk_bank/final.gds: ef5df7394df1, recorded ef5df7394df1
   compare: release 1.2, 35 figures and 2 layouts, 0 misses

Every figure equals its record exactly, and both layouts of release 1.2 are
byte for byte those of run r11. The lock check had no lock to compare in the
clone. Releases 1.0 and 1.1 were rebuilt inside the same run, but their
figures and layouts were not compared, since the target compares the release
that it was asked for.
