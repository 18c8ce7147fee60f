Release 2.0 at one commit
=========================

The first release build of 2.0 (run record "Release 2.0") ran its own checks, hand-off and
release runs at commit 3fcdb60 on the layouts that commit 8419b39 had built. To have every
step of ``make release THREADS=8 SIGNOFF_JOBS=12`` at one commit, it ran again from start to
end in a fresh clone of commit 7dac922 with ``build/`` empty. Between the two commits no
input of a layout or of a sign-off run changed.

The sign-off run with ``--record`` and the release run gave::

    SIGNOFF PASS hge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hge_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The recorded figures equal those of the first build, so ``runs/signoff.csv`` did not change.
The final DEF, the netlists, the views and the LEF are equal to the first build's byte for
byte. The GDS differs only in the time stamps of its library and cell records, which a
comparison record by record showed. ``own-checks-all`` passed, and the path-group and
macro-input reports were written (``signoff/reports/release-2.0/groups.txt``). The whole
build took 2 hours 25 minutes on 15 cores, with the test command running beside it for the
first 13 minutes.
