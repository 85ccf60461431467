First placement of the full design
==================================

The first two runs took the full RTL with ``NUM_CANDIDATES`` at 12 through synthesis, the floorplan of the plan and global and detailed placement, on a 2,600 by 1,300 um core.

Synthesis with ``ABC_AREA = 1`` gave 46,920 cells, of which 9,870 were buffers, and 5,198 flip-flops. The buffers are removed before placement. After the first placement the slowest paths were long chains of ``sg13g2_buf_1`` on every net of high fanout, because no timing repair had run. With setup repair before legalization the worst slack went from -10.69 to -4.22 ns, and it stayed there, because what remained was logic depth and not buffering::

   -4.50  u_evidence.e2_axis     -> u_evidence.e3_forward
   -4.45  frame_config           -> vec_in_ready
   -4.41  u_evidence.window      -> u_evidence.e2_candidate
   -3.40  u_evidence.cover_finalists -> fetch_y
   -2.48  map_out_ready          -> frame_count
   -2.21  frame_config           -> row buffer A_ADDR
   -1.66  u_evidence.e4_uncover  -> u_evidence.e5_uncover_sum
   -1.30  core_rst_n_synced      -> (recovery through the reset buffer tree)

Two kinds of fault lie behind these. In the evidence unit the centre's axis is computed at E2 and then drives every candidate's select and step, so about 2 ns go into fanout buffers before any arithmetic starts (the kit allows a fanout of 8). In the front end the ready flop and the row-buffer controls are computed each cycle from the frame's configuration through about 60 gates. Both are fixed in the RTL, keeping the eleven pipeline edges.

The placed cell count, 46,614 with 2,938 buffers, is half again the planned 31,000 even at the smallest candidate count. The delay-oriented mapping that the closing notes recommend for this kit gives about 1.2 times the cells of the area mapping (37,050 against 31,153 cells before buffering). Utilization is 44.2% against the 43% planned for the final base outline, so the outline is set again from the routed area.

A trial global route of the placed database ran with no overflow on any layer (3.60 m of wire). Clock tree, routing and sign-off were not run.
