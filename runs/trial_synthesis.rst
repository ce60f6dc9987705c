Trial synthesis and the grid size
=================================

The first synthesis of the full RTL was run at the three accepted grid sizes
to set ``GRID_ROWS``, and the eight-row netlist was placed to learn how many
cells placement adds. Synthesis mapped to LVT and RVT at the slow corner with
the functional constraints (``make synth GRID_ROWS=N``, RTL of commit
603b684).

=========  =======  =========  ===================  ===================
rows       cells    registers  area um2 (macros     worst slack,
                               1,926 of it)         synthesis estimate
=========  =======  =========  ===================  ===================
8          40,352   14,104     8,545.6              -24 ps
9          44,212   15,466     9,196.9              -4 ps
10         48,232   16,828     9,840.3              -89 ps
=========  =======  =========  ===================  ===================

The eight-row netlist placed with 44,373 components, 2,365 of them taps and
746 buffers of the ``scan_en`` tree, which is 1.10 times the synthesised
count. At that ratio nine rows give about 48,600 placed cells and ten rows
about 53,100, so nine rows come nearest to the planned 50,000, and
``GRID_ROWS`` is 9.

The plan's first count by hand, 30,000 cells at eight rows, was low. Its flop
count (about 14,000) held, and the rest is comparators, FIFO read
multiplexers and the merge's selection logic.

Where the slack stood: at eight rows the estimate is set by one net of about
155 loads (``u_grid.line_pos_q``), and the tightest paths are the cell
comparator chain into ``vector_q``, the merge's ``cur_next_q`` into the FIFO
head registers, and the ingress filter compare. None was over by more than
the 42 ps that placement may miss by.
