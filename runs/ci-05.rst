ci-05: continuous integration with release 1.2's steps
======================================================

The test command (``.ci/run``) ran from a fresh clone of a85e9c3 with an
empty HOME, beside the release runs of ``runs/release-1.2.rst``, and passed
in 541 s. It now also runs release 1.2's bench, coverage and mutants on its
copy of the sources, its register block's unit benches, and the new bench
cases on release 1.1's RTL. An earlier run of the same steps from 912a70b
passed in 436 s.

.. code-block:: text

   engine-mutants       pass    506 s
   eco-mutants          pass    528 s
   lp-mutants           pass    531 s
   slice-mutants        pass    196 s
   slice-flow           pass     77 s
   engine-bench         pass    167 s
   slice-bench          pass    162 s
   eco-bench            pass    192 s
   lp-bench             pass    207 s
   slice-equivalence    pass     10 s
   slice-early          pass    142 s
   engine-early         pass    147 s
   slice-targets        pass      0 s
   four-state           pass      4 s
   eco-top-benches      pass      0 s
   lp-top-benches       pass      0 s
   top-benches          pass      1 s
   lp-idle-bytes        pass      3 s
   total 538 s
