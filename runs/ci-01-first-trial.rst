.. ==========================================================================
.. ci-01-first-trial.rst   first landing check on a clean clone
.. ==========================================================================

======================================
CI run 1: landing checks, clean clone
======================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit d81500a with an empty HOME, as CI
runs it. It took 17 minutes 42 s, the layout of both levels from synthesis
through detailed routing included.

2. Result
=========

Ten steps passed and two failed::

    failed steps: early check-route
    10 passed, 2 failed

* ``early``: the tile's sdc item failed on the port drivers, because the tile
  configuration named a 4x driver for every pin while its constraints drive the
  data pins with 2x buffers. The configuration now names 2x for the data pins
  and 4x for the clock pin, and the early check passes 29 of 29 sdc items.
* ``check-route``: the top's setup at SS read -1.7 ps in func and bist. That
  clone held the top flow of run 1. Top run 2 closed it.
