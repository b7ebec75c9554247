ci-04: continuous integration with release 1.1's steps
======================================================

The test command (``.ci/run``) ran from a fresh clone of 651551a with an
empty HOME, beside the clean sign-off of both releases, and passed in
693 s. It now also runs the change's bench, coverage and mutants on the
patched copy of the sources and the changed register block's unit benches.

.. code-block:: text

   engine-mutants       pass    653 s
   eco-mutants          pass    689 s
   slice-mutants        pass    311 s
   slice-flow           pass     87 s
   engine-bench         pass    306 s
   slice-bench          pass    289 s
   eco-bench            pass    372 s
   slice-equivalence    pass     16 s
   slice-early          pass    312 s
   engine-early         pass    371 s
   slice-targets        pass      0 s
   four-state           pass      4 s
   eco-top-benches      pass      0 s
   top-benches          pass      1 s
   total 693 s
