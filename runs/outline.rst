.. ===========================================================================
.. outline.rst    Placed runs that set the core outline
.. ===========================================================================

=================================
Core outline from placed runs
=================================

The plan sized the core at about 217 x 108 um for 50,000 cells at 54%
utilization. The first placed runs measured utilization as cells, taps and
macros over the core, and the outline was set from them.

The table below gives the three outlines tried. All three ran the flow
through detailed placement (``make place``) on the slow corner with the 5%
and 10% derates.

=====================  ========  ===========  ======================================
Core (um)              T         Utilization  Outcome
=====================  ========  ===========  ======================================
217 x 108              16        42%          far under the 54% target
198.7 x 99.4           20        54.3%        target reached at placement, so no
                                              room is left for the trees and repair
207.36 x 103.68        20        49.7%        chosen: placed cclk +49.3 ps, hclk
                                              +0.4 ps, 50,703 cells
=====================  ========  ===========  ======================================

The chosen core is 21,499 um2 on a die of 211.68 x 108.00 um, with an
aspect ratio of 2.00. Scan swap, clock trees, hold buffers and repair add
several points of utilization after placement, so the final routed figure
is expected near the 54% target. The lane stripes became 20.42 um and the
middle band stayed at 22 um.

The placed run at 207.36 x 103.68 um had one failing endpoint, the
``s_hclk`` to ``n_hclk`` feedthrough at -346.8 ps, because before the tree
the unbuffered clock net with about 300 loads lies on that path. It was
judged again at global route (runs/feedthrough_bound.rst).
