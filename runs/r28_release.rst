.. ===========================================================================
.. r28_release.rst: sign-off of both levels with the release bars, 1.1
.. ===========================================================================

===========================
R28 Release sign-off of 1.1
===========================

1 Run
=====

``signoff run signoff/LEVEL.toml --release -j 12`` ran on the layouts of
the clean sign-off run R27, the slice first, from the checkout of R27
brought to commit 84c2fb5 (R27's scripts with its test note's tables). With
the release bars an open item fails, and every figure is compared with the
run table that R27 wrote.

=======  ==================================  ==================  ======
Level    Verdict                             Record              Time
=======  ==================================  ==================  ======
slice    SIGNOFF PASS, 29 passed             19 of 19 figures    9 min
top      SIGNOFF PASS, 30 passed             21 of 21 figures    15 min
=======  ==================================  ==================  ======

The last lines of the two reports:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rneq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rneq_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Nothing is pending at either level, so the release bars held nothing open.
The figures equal those of R27, which the README's targets table gives.
