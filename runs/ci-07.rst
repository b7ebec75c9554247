ci-07: continuous integration at release 1.2's records
======================================================

The test command (``.ci/run``) ran twice from fresh clones of e3bd3c6 with
an empty HOME.

The first run went beside the release runs of ``runs/release-1.2.rst``. It
failed after 577 s at one step, ``lp-mutants``. That step's bench never
started, so no mutant was judged:

.. code-block:: text

   lp-mutants           FAIL    161 s
   ERROR mutants      0 of 1 items passed, 158 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=workload.sh: Text file busy

The sign-off command writes each bench's script and then runs it. Here the
script was still open for writing when it was run. No project file takes
part in that step: it is ``signoff run signoff/engine_lp.toml --only
mutants``. Every other step passed.

The second run had the machine to itself and passed in 455 s:

.. code-block:: text

   engine-mutants       pass    436 s
   eco-mutants          pass    446 s
   lp-mutants           pass    440 s
   slice-mutants        pass    187 s
   slice-flow           pass     60 s
   engine-bench         pass    152 s
   slice-bench          pass    161 s
   eco-bench            pass    187 s
   lp-bench             pass    186 s
   slice-equivalence    pass      9 s
   slice-early          pass    135 s
   engine-early         pass    114 s
   slice-targets        pass      0 s
   four-state           pass      4 s
   eco-top-benches      pass      1 s
   lp-top-benches       pass      0 s
   top-benches          pass      0 s
   lp-idle-bytes        pass      1 s
   total 451 s

No earlier CI record (ci-01 to ci-05) shows this failure. It is listed
here and not mended, since it lies in the sign-off command's own runner.
