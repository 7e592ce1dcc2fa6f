r26: release 2.0
================

Release 2.0 is the four-lane derivative of r25. Its figures come from ``make signoff SIGNOFF_FLAGS=--release`` on 4
threads in a clean checkout of the release commit, which builds all seven configurations from synthesis (the five
two-lane ones and ``exu_lane_x4`` and ``exu_cluster_x4``), runs their sign-off runs at the release bars and the
project's checks, followed by ``make handoff-2.0`` in the same checkout, and from ``bash .ci/run`` in a clean clone
with an empty HOME.

At the release commit these runs are under way; the commit after it records their results here.
