ci-02: continuous integration after the platform race
=====================================================

The CI run on ac75cf6 failed in its first second: two steps made the
run-time platform at once, and one lost the stamp file that the other had
moved.

.. code-block:: text

   mv: cannot stat '/check/work/main/build/keys/platform.key.new': No such file or directory
   slice-flow           FAIL      1 s

``make ci`` now makes the platform alone before the steps start, and each
stamp writes a temporary file of its own. The test command passed from a
fresh clone with an empty HOME at 2ef475a (440 s) and again at 1550e2e, at
``CI_JOBS=3``:

.. code-block:: text

   engine-mutants       pass    817 s
   slice-mutants        pass    257 s
   slice-flow           pass     55 s
   engine-bench         pass    241 s
   slice-bench          pass    244 s
   slice-equivalence    pass     11 s
   slice-early          pass    192 s
   engine-early         pass    214 s
   slice-targets        pass      0 s
   four-state           pass      6 s
   total 821 s
