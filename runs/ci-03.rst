ci-03: continuous integration with the team's unit-bench simulator
===================================================================

The test command ran from a fresh clone of ed61bc8 with an empty HOME, at
``CI_JOBS=4`` beside other runs, and passed in 589 s. The top's unit benches
now run as a step of their own (``top-benches``) on the team's simulator.

.. code-block:: text

   engine-mutants       pass    585 s
   slice-mutants        pass    226 s
   slice-flow           pass     77 s
   engine-bench         pass    220 s
   slice-bench          pass    241 s
   slice-equivalence    pass     15 s
   slice-early          pass    209 s
   engine-early         pass    234 s
   slice-targets        pass      1 s
   four-state           pass      6 s
   top-benches          pass      0 s
   total 589 s
