.. ===========================================================================
.. r21_release.rst: sign-off of both levels with the release bars
.. ===========================================================================

===========================
R21 Release sign-off of 1.0
===========================

1 Run
=====

``signoff run signoff/LEVEL.toml --release -j 14`` ran on the layouts of
the clean sign-off run R20, the slice first, from a checkout whose files
equal commit e563b71 (the scripts of R20 with its recorded figures and the
test note's tables). With the release bars an open item fails, and every
figure is compared with the record that R20 wrote.

=======  ==================================  ==================  ======
Level    Verdict                             Record              Time
=======  ==================================  ==================  ======
slice    SIGNOFF PASS, 29 passed             19 of 19 figures    15 min
top      SIGNOFF PASS, 30 passed             21 of 21 figures    25 min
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
The figures equal those of R20, which the README's targets table gives.
