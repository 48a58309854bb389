Run 26: the new layout, from an empty folder
============================================

A clean clone of main, checked out at commit 67383aa, built by ``make signoff`` from an empty
build folder, with both detailed routes on 12 threads and the other stages on 8, started at
08:26. Against run 24 (commit cb14fbd) its layout inputs differ in two places:

- RTL: the sampler's vote counts are 32 bits and saturate at 2^32 - 1 (specification, Base
  choice), so that two saturated counts can no longer tie within a pass that SAMPLE_COUNT can
  count.
- Flow: the global-placement hook takes a port reset synchronizer to the nearest register on its
  own clock net when none lies within 25 um of its port's driver (``25_placement_probe.rst``).

Status
------

Running when this record was written; the figures follow as the stages end.
