.. ===========================================================================
.. pin_order.rst  North and south pin order of the block
.. ===========================================================================

Every signal pin is on the north or the south edge, on M5. Pins are listed
from west to east. A bus runs from bit 0 in the west to its top bit in the
east, so the pin numbers in the tables count single pins from the west end of
the edge.

2.1 North edge
--------------

The north edge carries the reconstruction stream, the reference AXI4 master,
the display AXI4 master and ``pic_done``, in the decoder back end's port
order, as listed in the following table. The 523 pins are spread evenly over
the width of the core.

=====  ===================  ====  =====
Order  Port                 Bits  Pins
=====  ===================  ====  =====
1      ``rec_valid``        1     1
2      ``rec_ready``        1     2
3      ``rec_pic_start``    1     3
4      ``rec_tile``         1     4
5      ``rec_ctu_x``        7     5-11
6      ``rec_ctu_y``        7     12-18
7      ``rec_comp``         2     19-20
8      ``rec_blk_x``        4     21-24
9      ``rec_blk_y``        4     25-28
10     ``rec_row``          2     29-30
11     ``rec_data``         40    31-70
12     ``ref_axi_awid``     4     71-74
13     ``ref_axi_awaddr``   40    75-114
14     ``ref_axi_awlen``    8     115-122
15     ``ref_axi_awsize``   3     123-125
16     ``ref_axi_awburst``  2     126-127
17     ``ref_axi_awlock``   1     128
18     ``ref_axi_awcache``  4     129-132
19     ``ref_axi_awprot``   3     133-135
20     ``ref_axi_awqos``    4     136-139
21     ``ref_axi_awvalid``  1     140
22     ``ref_axi_awready``  1     141
23     ``ref_axi_wdata``    128   142-269
24     ``ref_axi_wstrb``    16    270-285
25     ``ref_axi_wlast``    1     286
26     ``ref_axi_wvalid``   1     287
27     ``ref_axi_wready``   1     288
28     ``ref_axi_bid``      4     289-292
29     ``ref_axi_bresp``    2     293-294
30     ``ref_axi_bvalid``   1     295
31     ``ref_axi_bready``   1     296
32     ``dsp_axi_awid``     4     297-300
33     ``dsp_axi_awaddr``   40    301-340
34     ``dsp_axi_awlen``    8     341-348
35     ``dsp_axi_awsize``   3     349-351
36     ``dsp_axi_awburst``  2     352-353
37     ``dsp_axi_awlock``   1     354
38     ``dsp_axi_awcache``  4     355-358
39     ``dsp_axi_awprot``   3     359-361
40     ``dsp_axi_awqos``    4     362-365
41     ``dsp_axi_awvalid``  1     366
42     ``dsp_axi_awready``  1     367
43     ``dsp_axi_wdata``    128   368-495
44     ``dsp_axi_wstrb``    16    496-511
45     ``dsp_axi_wlast``    1     512
46     ``dsp_axi_wvalid``   1     513
47     ``dsp_axi_wready``   1     514
48     ``dsp_axi_bid``      4     515-518
49     ``dsp_axi_bresp``    2     519-520
50     ``dsp_axi_bvalid``   1     521
51     ``dsp_axi_bready``   1     522
52     ``pic_done``         1     523
=====  ===================  ====  =====

2.2 South edge
--------------

The south edge carries the register ring, scan, clocks and resets, in the
order of the following table. Its 42 pins sit in the channel between the
line-context and retile banks, with the clocks and resets at the centre of
the edge.

=====  ================  ====  =====
Order  Port              Bits  Pins
=====  ================  ====  =====
1      ``ring_i_data``   8     1-8
2      ``ring_i_valid``  1     9
3      ``ring_i_frame``  1     10
4      ``scan_in``       8     11-18
5      ``scan_en``       1     19
6      ``test_mode``     1     20
7      ``clk``           1     21
8      ``rst_n``         1     22
9      ``ring_clk``      1     23
10     ``ring_rst_n``    1     24
11     ``scan_out``      8     25-32
12     ``ring_o_data``   8     33-40
13     ``ring_o_valid``  1     41
14     ``ring_o_frame``  1     42
=====  ================  ====  =====
