Run r01: releases 1.0 to 2.0 rebuilt in turn
============================================

A clean clone of 1bdf232 with build/ empty ran ``make releases FLOW_THREADS=4``, which builds
releases 1.0, 1.1, 1.2, 1.3 and 2.0 in turn, each from the release before or from its RTL,
and compares each with the sums of its release build. It took 173 minutes at four threads
while the speed grade's runs used the rest of the machine, and every comparison passed::

    RELEASE 1.0 CHECK PASS
    RELEASE 1.1 CHECK PASS
    RELEASE 1.2 CHECK PASS
    RELEASE 1.3 CHECK PASS
    RELEASE 2.0 CHECK PASS
    RELEASES 1.0 TO 2.0 CHECK PASS

Release 2.0's list (``v2/release_2.0.sha256``, 21 files) was written from the clean-clone
build of b747c28, whose databases equal the working build's of runs p34 and t28. The
parasitics are compared without their date line, as for the earlier releases. The later
commits change the speed grade's files, the flat timing and hand-off scripts (with release
2.0's behaviour kept, as the hand-off of release 2.0 built before and after the change
shows) and the bench runner's log names. None of them touches a flow stage of releases 1.0
to 2.0.
