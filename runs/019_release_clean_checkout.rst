.. ===========================================================================
.. 019_release_clean_checkout.rst    Sign-off and hand-off of release 1.0
.. ===========================================================================

================================================
019 Sign-off and hand-off of the release commit
================================================

Release 1.0 is commit ``c1b2c03``, tagged ``v1.0``. A clean checkout of it
was made beside the locked limits, with an empty ``build/``, and ``make
signoff`` and then ``make top-views handoff`` were run. Both succeeded.
This time the lock check was read as well, and it passed at both levels.

.. code-block:: text

   SIGNOFF PASS bin_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bin_top: 31 passed; not applicable: frozen, antenna, faults
   signoff rc=0 elapsed=2257
   handoff_manifest: 46 files, commit c1b2c0386622, dirty no
   check_handoff: PASS build/handoff: 46 views, layouts, parasitics and tile views as signed off, manifest matches
   handoff rc=0 elapsed=27

The elapsed times are listed below. The CI run of the same commit shared
the machine for the first 14 minutes of the sign-off.

=========================== ==============
Command                     Elapsed
=========================== ==============
``make signoff``            2,257 s
``make top-views handoff``  27 s
=========================== ==============

Every figure of both sign-off reports equals that of run 018, from setup
slack (+41.1 and +41.5 ps at SS) and hold (+11.4 and +12.0 ps at FF) to
drop (0.31% and 1.77%) and power (8.64 and 155.1 mW). The commits between
``fda4c94`` and ``c1b2c03`` changed documents only, as run 018 stated.

The CI entry point, run with an empty HOME on another clean checkout of
``c1b2c03``, passed all 14 steps in 842 s.
