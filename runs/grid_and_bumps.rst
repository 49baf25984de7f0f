Power grid against the bump sites
=================================

Sign-off's IR check feeds each rail where we tell it. Fed over all eleven of
its M9 straps, the first grid dropped 3.08% on VDD at the tag cluster, over
the 3% limit. The fakeram Liberty gives every shape the same 3 mW of
internal power, and sign-off adds the specification's macro estimate (0.6 mW
for a 64x28) on top, so each tag macro draws about 3.7 mW in 88 um2. The
cluster is the densest load on the die by far.

We then fed the grid at bump sites, as the chip will: one bump a rail every
43.2 um across and 40 um up, on the M9 straps. The same grid dropped far more
there, so the grid and the tag cluster were changed together.

====================================================== ========= ========= =============================
Run                                                    VDD drop  VSS drop  Peak
====================================================== ========= ========= =============================
M5 at 5.4 um, fed over all M9 straps                   3.08%     (pass)    u_tag2, 21.5 mV
M5 at 2.7 um, fed over all M9 straps                   2.35%     (pass)    tag cluster
M5 at 2.7 um, bumps (VSS rows leaving the south edge)  3.89%     6.26%     tag cluster, south macro row
M8 and M9 at 10.8 um, bumps in matching rows           3.46%     3.19%     tag cluster, 24.2 mV
M7 at 5.4 um, tag pairs 8.1 um apart, bumps            2.99%     under 3%  u_tag0, 20.96 mV
====================================================== ========= ========= =============================

The last row is the grid of the signed-off layout. Its margin is thin (0.04
mV), and the peak is still the tag cluster, about 8 mV above the band around
it. A later change to the floorplan should keep the tag pairs apart or give
the cluster its own denser straps. Setup slack at the flow's extraction went
from +30.0 ps to +19.1 ps over these runs, as M5 and M7 lost signal tracks.

The bump pitch is our assumption for the chip's bump map, and the integration
notes state it as a requirement on the top level. The IR figures rest on the
fakeram models' typical-only Liberty and on the macro estimates, so they are
estimates.
