ci-01: placement check on a bad constraint file
===============================================

``make ci-place`` was run with a copy of the slice's flow constraints in
which the spine inputs were written ``wgt_*`` in place of ``wt_*``.

The first version of the check passed the unconstrained weight inputs,
because ``check_setup -unconstrained_endpoints`` lists only endpoints, and a
register behind a port without a delay still has a required time. It
failed only on the pattern:

.. code-block:: text

   FAIL constraint matches nothing, 1_synth.log: [WARNING STA-0366] port 'wgt_*' not found.
   check_place: 1 failures

The check now also lists ports without a delay and registers without a
clock. With the same bad file it fails twice:

.. code-block:: text

   FAIL 36 unconstrained endpoints or ports, such as {wt_data[0]} {wt_data[10]} ...
   FAIL constraint matches nothing, 1_synth.log: [WARNING STA-0366] port 'wgt_*' not found.
   check_place: 2 failures
   check_grid: passed

With the committed constraints it passes, and counts 2,368 scan inputs
that stay open until the chains are stitched. The illegal-macro and
supply checks were not shown failing on a bad input.
