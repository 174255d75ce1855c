.. ----------------------------------------------------------------------
.. pins.rst    Pin order of arawana_pir along each edge
.. ----------------------------------------------------------------------

=====================
Arawana-PIR Pin Order
=====================

1. Outline
==========

This document is generated from the routed DEF by ``checks/pin_order.py``
whenever the hand-off views are built, and is not edited by hand. The
block measures 1,702.56 um by 2,555.28 um. Each offset is the centre of a
pin, measured along its edge from the south-west corner of the die.

The number of signal pins on each edge is given below.

=====  ====  ======
Edge   Pins  Layers
=====  ====  ======
West   54    Metal3
East   54    Metal3
South  128   Metal2
North  0     none
=====  ====  ======

2. West edge
============

The west edge holds 54 pins, listed from south to north.

================  =========  ======  ===========
Pin               Direction  Layer   Offset (um)
================  =========  ======  ===========
ro_in_tvalid      input      Metal3  982.380
ro_in_tready      output     Metal3  984.900
ro_in_tlast       input      Metal3  987.420
ro_in_tdata[15]   input      Metal3  989.940
ro_in_tdata[14]   input      Metal3  992.460
ro_in_tdata[13]   input      Metal3  994.980
ro_in_tdata[12]   input      Metal3  997.500
ro_in_tdata[11]   input      Metal3  1,000.020
ro_in_tdata[10]   input      Metal3  1,002.540
ro_in_tdata[9]    input      Metal3  1,005.060
ro_in_tdata[8]    input      Metal3  1,007.580
ro_in_tdata[7]    input      Metal3  1,010.100
ro_in_tdata[6]    input      Metal3  1,012.620
ro_in_tdata[5]    input      Metal3  1,015.140
ro_in_tdata[4]    input      Metal3  1,017.660
ro_in_tdata[3]    input      Metal3  1,020.180
ro_in_tdata[2]    input      Metal3  1,022.700
ro_in_tdata[1]    input      Metal3  1,025.220
ro_in_tdata[0]    input      Metal3  1,027.740
dem_in_tvalid     input      Metal3  1,030.260
dem_in_tready     output     Metal3  1,032.780
dem_in_tlast      input      Metal3  1,035.300
dem_in_tdata[31]  input      Metal3  1,037.820
dem_in_tdata[30]  input      Metal3  1,040.340
dem_in_tdata[29]  input      Metal3  1,042.860
dem_in_tdata[28]  input      Metal3  1,045.380
dem_in_tdata[27]  input      Metal3  1,047.900
dem_in_tdata[26]  input      Metal3  1,050.420
dem_in_tdata[25]  input      Metal3  1,052.940
dem_in_tdata[24]  input      Metal3  1,055.460
dem_in_tdata[23]  input      Metal3  1,057.980
dem_in_tdata[22]  input      Metal3  1,060.500
dem_in_tdata[21]  input      Metal3  1,063.020
dem_in_tdata[20]  input      Metal3  1,065.540
dem_in_tdata[19]  input      Metal3  1,068.060
dem_in_tdata[18]  input      Metal3  1,070.580
dem_in_tdata[17]  input      Metal3  1,073.100
dem_in_tdata[16]  input      Metal3  1,075.620
dem_in_tdata[15]  input      Metal3  1,078.140
dem_in_tdata[14]  input      Metal3  1,080.660
dem_in_tdata[13]  input      Metal3  1,083.180
dem_in_tdata[12]  input      Metal3  1,085.700
dem_in_tdata[11]  input      Metal3  1,088.220
dem_in_tdata[10]  input      Metal3  1,090.740
dem_in_tdata[9]   input      Metal3  1,093.260
dem_in_tdata[8]   input      Metal3  1,095.780
dem_in_tdata[7]   input      Metal3  1,098.300
dem_in_tdata[6]   input      Metal3  1,100.820
dem_in_tdata[5]   input      Metal3  1,103.340
dem_in_tdata[4]   input      Metal3  1,105.860
dem_in_tdata[3]   input      Metal3  1,108.380
dem_in_tdata[2]   input      Metal3  1,110.900
dem_in_tdata[1]   input      Metal3  1,113.420
dem_in_tdata[0]   input      Metal3  1,115.940
================  =========  ======  ===========

3. East edge
============

The east edge holds 54 pins, listed from south to north.

=================  =========  ======  ===========
Pin                Direction  Layer   Offset (um)
=================  =========  ======  ===========
ro_out_tvalid      output     Metal3  982.380
ro_out_tready      input      Metal3  984.900
ro_out_tlast       output     Metal3  987.420
ro_out_tdata[15]   output     Metal3  989.940
ro_out_tdata[14]   output     Metal3  992.460
ro_out_tdata[13]   output     Metal3  994.980
ro_out_tdata[12]   output     Metal3  997.500
ro_out_tdata[11]   output     Metal3  1,000.020
ro_out_tdata[10]   output     Metal3  1,002.540
ro_out_tdata[9]    output     Metal3  1,005.060
ro_out_tdata[8]    output     Metal3  1,007.580
ro_out_tdata[7]    output     Metal3  1,010.100
ro_out_tdata[6]    output     Metal3  1,012.620
ro_out_tdata[5]    output     Metal3  1,015.140
ro_out_tdata[4]    output     Metal3  1,017.660
ro_out_tdata[3]    output     Metal3  1,020.180
ro_out_tdata[2]    output     Metal3  1,022.700
ro_out_tdata[1]    output     Metal3  1,025.220
ro_out_tdata[0]    output     Metal3  1,027.740
dem_out_tvalid     output     Metal3  1,030.260
dem_out_tready     input      Metal3  1,032.780
dem_out_tlast      output     Metal3  1,035.300
dem_out_tdata[31]  output     Metal3  1,037.820
dem_out_tdata[30]  output     Metal3  1,040.340
dem_out_tdata[29]  output     Metal3  1,042.860
dem_out_tdata[28]  output     Metal3  1,045.380
dem_out_tdata[27]  output     Metal3  1,047.900
dem_out_tdata[26]  output     Metal3  1,050.420
dem_out_tdata[25]  output     Metal3  1,052.940
dem_out_tdata[24]  output     Metal3  1,055.460
dem_out_tdata[23]  output     Metal3  1,057.980
dem_out_tdata[22]  output     Metal3  1,060.500
dem_out_tdata[21]  output     Metal3  1,063.020
dem_out_tdata[20]  output     Metal3  1,065.540
dem_out_tdata[19]  output     Metal3  1,068.060
dem_out_tdata[18]  output     Metal3  1,070.580
dem_out_tdata[17]  output     Metal3  1,073.100
dem_out_tdata[16]  output     Metal3  1,075.620
dem_out_tdata[15]  output     Metal3  1,078.140
dem_out_tdata[14]  output     Metal3  1,080.660
dem_out_tdata[13]  output     Metal3  1,083.180
dem_out_tdata[12]  output     Metal3  1,085.700
dem_out_tdata[11]  output     Metal3  1,088.220
dem_out_tdata[10]  output     Metal3  1,090.740
dem_out_tdata[9]   output     Metal3  1,093.260
dem_out_tdata[8]   output     Metal3  1,095.780
dem_out_tdata[7]   output     Metal3  1,098.300
dem_out_tdata[6]   output     Metal3  1,100.820
dem_out_tdata[5]   output     Metal3  1,103.340
dem_out_tdata[4]   output     Metal3  1,105.860
dem_out_tdata[3]   output     Metal3  1,108.380
dem_out_tdata[2]   output     Metal3  1,110.900
dem_out_tdata[1]   output     Metal3  1,113.420
dem_out_tdata[0]   output     Metal3  1,115.940
=================  =========  ======  ===========

4. South edge
=============

The south edge holds 128 pins, listed from west to east.

==============  =========  ======  ===========
Pin             Direction  Layer   Offset (um)
==============  =========  ======  ===========
scan_in[0]      input      Metal2  655.680
scan_in[1]      input      Metal2  658.560
scan_in[2]      input      Metal2  661.440
scan_in[3]      input      Metal2  664.320
scan_in[4]      input      Metal2  667.200
scan_in[5]      input      Metal2  670.080
scan_in[6]      input      Metal2  672.960
scan_in[7]      input      Metal2  675.840
scan_en         input      Metal2  678.720
cfg_wvalid      input      Metal2  681.600
cfg_wstrb[3]    input      Metal2  684.480
cfg_wstrb[2]    input      Metal2  687.360
cfg_wstrb[1]    input      Metal2  690.240
cfg_wstrb[0]    input      Metal2  693.120
cfg_wready      output     Metal2  696.000
cfg_wdata[31]   input      Metal2  698.880
cfg_wdata[30]   input      Metal2  701.760
cfg_wdata[29]   input      Metal2  704.640
cfg_wdata[28]   input      Metal2  707.520
cfg_wdata[27]   input      Metal2  710.400
cfg_wdata[26]   input      Metal2  713.280
cfg_wdata[25]   input      Metal2  716.160
cfg_wdata[24]   input      Metal2  719.040
cfg_wdata[23]   input      Metal2  721.920
cfg_wdata[22]   input      Metal2  724.800
cfg_wdata[21]   input      Metal2  727.680
cfg_wdata[20]   input      Metal2  730.560
cfg_wdata[19]   input      Metal2  733.440
cfg_wdata[18]   input      Metal2  736.320
cfg_wdata[17]   input      Metal2  739.200
cfg_wdata[16]   input      Metal2  742.080
cfg_wdata[15]   input      Metal2  744.960
cfg_wdata[14]   input      Metal2  747.840
cfg_wdata[13]   input      Metal2  750.720
cfg_wdata[12]   input      Metal2  753.600
cfg_wdata[11]   input      Metal2  756.480
cfg_wdata[10]   input      Metal2  759.360
cfg_wdata[9]    input      Metal2  762.240
cfg_wdata[8]    input      Metal2  765.120
cfg_wdata[7]    input      Metal2  768.000
cfg_wdata[6]    input      Metal2  770.880
cfg_wdata[5]    input      Metal2  773.760
cfg_wdata[4]    input      Metal2  776.640
cfg_wdata[3]    input      Metal2  779.520
cfg_wdata[2]    input      Metal2  782.400
cfg_wdata[1]    input      Metal2  785.280
cfg_wdata[0]    input      Metal2  788.160
cfg_bvalid      output     Metal2  791.040
cfg_bresp[1]    output     Metal2  793.920
cfg_bresp[0]    output     Metal2  796.800
cfg_bready      input      Metal2  799.680
cfg_awvalid     input      Metal2  802.560
cfg_awready     output     Metal2  805.440
cfg_awaddr[11]  input      Metal2  808.320
cfg_awaddr[10]  input      Metal2  811.200
cfg_awaddr[9]   input      Metal2  814.080
cfg_awaddr[8]   input      Metal2  816.960
cfg_awaddr[7]   input      Metal2  819.840
cfg_awaddr[6]   input      Metal2  822.720
cfg_awaddr[5]   input      Metal2  825.600
cfg_awaddr[4]   input      Metal2  828.480
cfg_awaddr[3]   input      Metal2  831.360
cfg_awaddr[2]   input      Metal2  834.240
cfg_awaddr[1]   input      Metal2  837.120
cfg_awaddr[0]   input      Metal2  840.000
rst_n           input      Metal2  842.880
clk             input      Metal2  845.760
cfg_clk         input      Metal2  857.280
cfg_rst_n       input      Metal2  860.160
cfg_araddr[0]   input      Metal2  863.040
cfg_araddr[1]   input      Metal2  865.920
cfg_araddr[2]   input      Metal2  868.800
cfg_araddr[3]   input      Metal2  871.680
cfg_araddr[4]   input      Metal2  874.560
cfg_araddr[5]   input      Metal2  877.440
cfg_araddr[6]   input      Metal2  880.320
cfg_araddr[7]   input      Metal2  883.200
cfg_araddr[8]   input      Metal2  886.080
cfg_araddr[9]   input      Metal2  888.960
cfg_araddr[10]  input      Metal2  891.840
cfg_araddr[11]  input      Metal2  894.720
cfg_arready     output     Metal2  897.600
cfg_arvalid     input      Metal2  900.480
cfg_rdata[0]    output     Metal2  903.360
cfg_rdata[1]    output     Metal2  906.240
cfg_rdata[2]    output     Metal2  909.120
cfg_rdata[3]    output     Metal2  912.000
cfg_rdata[4]    output     Metal2  914.880
cfg_rdata[5]    output     Metal2  917.760
cfg_rdata[6]    output     Metal2  920.640
cfg_rdata[7]    output     Metal2  923.520
cfg_rdata[8]    output     Metal2  926.400
cfg_rdata[9]    output     Metal2  929.280
cfg_rdata[10]   output     Metal2  932.160
cfg_rdata[11]   output     Metal2  935.040
cfg_rdata[12]   output     Metal2  937.920
cfg_rdata[13]   output     Metal2  940.800
cfg_rdata[14]   output     Metal2  943.680
cfg_rdata[15]   output     Metal2  946.560
cfg_rdata[16]   output     Metal2  949.440
cfg_rdata[17]   output     Metal2  952.320
cfg_rdata[18]   output     Metal2  955.200
cfg_rdata[19]   output     Metal2  958.080
cfg_rdata[20]   output     Metal2  960.960
cfg_rdata[21]   output     Metal2  963.840
cfg_rdata[22]   output     Metal2  966.720
cfg_rdata[23]   output     Metal2  969.600
cfg_rdata[24]   output     Metal2  972.480
cfg_rdata[25]   output     Metal2  975.360
cfg_rdata[26]   output     Metal2  978.240
cfg_rdata[27]   output     Metal2  981.120
cfg_rdata[28]   output     Metal2  984.000
cfg_rdata[29]   output     Metal2  986.880
cfg_rdata[30]   output     Metal2  989.760
cfg_rdata[31]   output     Metal2  992.640
cfg_rready      input      Metal2  995.520
cfg_rresp[0]    output     Metal2  998.400
cfg_rresp[1]    output     Metal2  1,001.280
cfg_rvalid      output     Metal2  1,004.160
cfg_irq         output     Metal2  1,007.040
scan_out[0]     output     Metal2  1,009.920
scan_out[1]     output     Metal2  1,012.800
scan_out[2]     output     Metal2  1,015.680
scan_out[3]     output     Metal2  1,018.560
scan_out[4]     output     Metal2  1,021.440
scan_out[5]     output     Metal2  1,024.320
scan_out[6]     output     Metal2  1,027.200
scan_out[7]     output     Metal2  1,030.080
==============  =========  ======  ===========

5. Supply pins
==============

The supply pins are straps that run the full height of the block, listed
from west to east with the offset of each centre from the west edge.

===  =========  ==========  ===========
Net  Layer      Width (um)  Offset (um)
===  =========  ==========  ===========
VSS  TopMetal1  8.00        23.700
VDD  TopMetal1  8.00        61.500
VSS  TopMetal1  8.00        99.300
VDD  TopMetal1  8.00        137.100
VSS  TopMetal1  8.00        174.900
VDD  TopMetal1  8.00        212.700
VSS  TopMetal1  8.00        250.500
VDD  TopMetal1  8.00        288.300
VSS  TopMetal1  8.00        326.100
VDD  TopMetal1  8.00        363.900
VSS  TopMetal1  8.00        401.700
VDD  TopMetal1  8.00        439.500
VSS  TopMetal1  8.00        477.300
VDD  TopMetal1  8.00        515.100
VSS  TopMetal1  8.00        552.900
VDD  TopMetal1  8.00        590.700
VSS  TopMetal1  8.00        628.500
VDD  TopMetal1  8.00        666.300
VSS  TopMetal1  8.00        704.100
VDD  TopMetal1  8.00        741.900
VSS  TopMetal1  8.00        779.700
VDD  TopMetal1  8.00        817.500
VSS  TopMetal1  8.00        855.300
VDD  TopMetal1  8.00        893.100
VSS  TopMetal1  8.00        930.900
VDD  TopMetal1  8.00        968.700
VSS  TopMetal1  8.00        1,006.500
VDD  TopMetal1  8.00        1,044.300
VSS  TopMetal1  8.00        1,082.100
VDD  TopMetal1  8.00        1,119.900
VSS  TopMetal1  8.00        1,157.700
VDD  TopMetal1  8.00        1,195.500
VSS  TopMetal1  8.00        1,233.300
VDD  TopMetal1  8.00        1,271.100
VSS  TopMetal1  8.00        1,308.900
VDD  TopMetal1  8.00        1,346.700
VSS  TopMetal1  8.00        1,384.500
VDD  TopMetal1  8.00        1,422.300
VSS  TopMetal1  8.00        1,460.100
VDD  TopMetal1  8.00        1,497.900
VSS  TopMetal1  8.00        1,535.700
VDD  TopMetal1  8.00        1,573.500
VSS  TopMetal1  8.00        1,611.300
VDD  TopMetal1  8.00        1,649.100
VSS  TopMetal1  8.00        1,686.900
===  =========  ==========  ===========
