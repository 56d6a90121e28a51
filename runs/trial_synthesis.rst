Trial synthesis and the window depth
====================================

The first synthesis of the whole RTL was run at the planned 24 window entries, at the slow corner with
the project's synthesis script (LVT ahead of SLVT, registers kept, instantiated clock gates kept, late
cell delays derated 15% during synthesis only). The window depth is the specification's size lever, so
we then synthesized the same RTL at 20, 19 and 18 entries from copies with only the default of
``WINDOW_DEPTH`` changed.

The counts below are standard cells without buffers and ties, which is the figure the sign-off size check
uses. Synthesis gave the same count when the 19-entry run was repeated on the committed RTL.

=======  ============  ===========  ==========  ==========  ==================
Entries  Logic cells   Flip-flops   SLVT share  Cell area   Distance to 48,000
=======  ============  ===========  ==========  ==========  ==================
24       54,723        8,405        4.4%        7,701 um2   +6,723
20       49,500        8,017        4.0%        6,991 um2   +1,500
19       48,770        7,920        6.2%        6,854 um2   +770
18       47,158        7,823        3.0%        not kept    -842
=======  ============  ===========  ==========  ==========  ==================

Each entry costs about 1,300 to 1,600 cells, more than the plan's estimate of 1,000, because every
engine's compare stage and both of its head slots carry a bit for every entry. Nineteen entries lie
nearest 48,000 cells, so ``WINDOW_DEPTH`` is 19. The 20- and 18-entry runs used the RTL of the commit
before the head index change, which took about 300 gates out of the arbiter, so their counts are a few
hundred cells high against the 19-entry figure.

At 24 entries the synthesis estimate met 1,111 ps with 3 ps to spare, and at 19 with 1 ps. The latest
path in both runs starts at an engine's head pointer and ends at another engine's head-hit register,
through the grant arbiter. The 110 ps reserve through the override stage is not visible at this stage,
because synthesis stops improving a path once it meets the clock.
