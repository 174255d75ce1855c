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
block measures 1,748.64 um by 2,623.32 um. Each offset is the centre of a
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
ro_in_tvalid      input      Metal3  1,016.400
ro_in_tready      output     Metal3  1,018.920
ro_in_tlast       input      Metal3  1,021.440
ro_in_tdata[15]   input      Metal3  1,023.960
ro_in_tdata[14]   input      Metal3  1,026.480
ro_in_tdata[13]   input      Metal3  1,029.000
ro_in_tdata[12]   input      Metal3  1,031.520
ro_in_tdata[11]   input      Metal3  1,034.040
ro_in_tdata[10]   input      Metal3  1,036.560
ro_in_tdata[9]    input      Metal3  1,039.080
ro_in_tdata[8]    input      Metal3  1,041.600
ro_in_tdata[7]    input      Metal3  1,044.120
ro_in_tdata[6]    input      Metal3  1,046.640
ro_in_tdata[5]    input      Metal3  1,049.160
ro_in_tdata[4]    input      Metal3  1,051.680
ro_in_tdata[3]    input      Metal3  1,054.200
ro_in_tdata[2]    input      Metal3  1,056.720
ro_in_tdata[1]    input      Metal3  1,059.240
ro_in_tdata[0]    input      Metal3  1,061.760
dem_in_tvalid     input      Metal3  1,064.280
dem_in_tready     output     Metal3  1,066.800
dem_in_tlast      input      Metal3  1,069.320
dem_in_tdata[31]  input      Metal3  1,071.840
dem_in_tdata[30]  input      Metal3  1,074.360
dem_in_tdata[29]  input      Metal3  1,076.880
dem_in_tdata[28]  input      Metal3  1,079.400
dem_in_tdata[27]  input      Metal3  1,081.920
dem_in_tdata[26]  input      Metal3  1,084.440
dem_in_tdata[25]  input      Metal3  1,086.960
dem_in_tdata[24]  input      Metal3  1,089.480
dem_in_tdata[23]  input      Metal3  1,092.000
dem_in_tdata[22]  input      Metal3  1,094.520
dem_in_tdata[21]  input      Metal3  1,097.040
dem_in_tdata[20]  input      Metal3  1,099.560
dem_in_tdata[19]  input      Metal3  1,102.080
dem_in_tdata[18]  input      Metal3  1,104.600
dem_in_tdata[17]  input      Metal3  1,107.120
dem_in_tdata[16]  input      Metal3  1,109.640
dem_in_tdata[15]  input      Metal3  1,112.160
dem_in_tdata[14]  input      Metal3  1,114.680
dem_in_tdata[13]  input      Metal3  1,117.200
dem_in_tdata[12]  input      Metal3  1,119.720
dem_in_tdata[11]  input      Metal3  1,122.240
dem_in_tdata[10]  input      Metal3  1,124.760
dem_in_tdata[9]   input      Metal3  1,127.280
dem_in_tdata[8]   input      Metal3  1,129.800
dem_in_tdata[7]   input      Metal3  1,132.320
dem_in_tdata[6]   input      Metal3  1,134.840
dem_in_tdata[5]   input      Metal3  1,137.360
dem_in_tdata[4]   input      Metal3  1,139.880
dem_in_tdata[3]   input      Metal3  1,142.400
dem_in_tdata[2]   input      Metal3  1,144.920
dem_in_tdata[1]   input      Metal3  1,147.440
dem_in_tdata[0]   input      Metal3  1,149.960
================  =========  ======  ===========

3. East edge
============

The east edge holds 54 pins, listed from south to north.

=================  =========  ======  ===========
Pin                Direction  Layer   Offset (um)
=================  =========  ======  ===========
ro_out_tvalid      output     Metal3  1,016.400
ro_out_tready      input      Metal3  1,018.920
ro_out_tlast       output     Metal3  1,021.440
ro_out_tdata[15]   output     Metal3  1,023.960
ro_out_tdata[14]   output     Metal3  1,026.480
ro_out_tdata[13]   output     Metal3  1,029.000
ro_out_tdata[12]   output     Metal3  1,031.520
ro_out_tdata[11]   output     Metal3  1,034.040
ro_out_tdata[10]   output     Metal3  1,036.560
ro_out_tdata[9]    output     Metal3  1,039.080
ro_out_tdata[8]    output     Metal3  1,041.600
ro_out_tdata[7]    output     Metal3  1,044.120
ro_out_tdata[6]    output     Metal3  1,046.640
ro_out_tdata[5]    output     Metal3  1,049.160
ro_out_tdata[4]    output     Metal3  1,051.680
ro_out_tdata[3]    output     Metal3  1,054.200
ro_out_tdata[2]    output     Metal3  1,056.720
ro_out_tdata[1]    output     Metal3  1,059.240
ro_out_tdata[0]    output     Metal3  1,061.760
dem_out_tvalid     output     Metal3  1,064.280
dem_out_tready     input      Metal3  1,066.800
dem_out_tlast      output     Metal3  1,069.320
dem_out_tdata[31]  output     Metal3  1,071.840
dem_out_tdata[30]  output     Metal3  1,074.360
dem_out_tdata[29]  output     Metal3  1,076.880
dem_out_tdata[28]  output     Metal3  1,079.400
dem_out_tdata[27]  output     Metal3  1,081.920
dem_out_tdata[26]  output     Metal3  1,084.440
dem_out_tdata[25]  output     Metal3  1,086.960
dem_out_tdata[24]  output     Metal3  1,089.480
dem_out_tdata[23]  output     Metal3  1,092.000
dem_out_tdata[22]  output     Metal3  1,094.520
dem_out_tdata[21]  output     Metal3  1,097.040
dem_out_tdata[20]  output     Metal3  1,099.560
dem_out_tdata[19]  output     Metal3  1,102.080
dem_out_tdata[18]  output     Metal3  1,104.600
dem_out_tdata[17]  output     Metal3  1,107.120
dem_out_tdata[16]  output     Metal3  1,109.640
dem_out_tdata[15]  output     Metal3  1,112.160
dem_out_tdata[14]  output     Metal3  1,114.680
dem_out_tdata[13]  output     Metal3  1,117.200
dem_out_tdata[12]  output     Metal3  1,119.720
dem_out_tdata[11]  output     Metal3  1,122.240
dem_out_tdata[10]  output     Metal3  1,124.760
dem_out_tdata[9]   output     Metal3  1,127.280
dem_out_tdata[8]   output     Metal3  1,129.800
dem_out_tdata[7]   output     Metal3  1,132.320
dem_out_tdata[6]   output     Metal3  1,134.840
dem_out_tdata[5]   output     Metal3  1,137.360
dem_out_tdata[4]   output     Metal3  1,139.880
dem_out_tdata[3]   output     Metal3  1,142.400
dem_out_tdata[2]   output     Metal3  1,144.920
dem_out_tdata[1]   output     Metal3  1,147.440
dem_out_tdata[0]   output     Metal3  1,149.960
=================  =========  ======  ===========

4. South edge
=============

The south edge holds 128 pins, listed from west to east.

==============  =========  ======  ===========
Pin             Direction  Layer   Offset (um)
==============  =========  ======  ===========
scan_in[0]      input      Metal2  678.720
scan_in[1]      input      Metal2  681.600
scan_in[2]      input      Metal2  684.480
scan_in[3]      input      Metal2  687.360
scan_in[4]      input      Metal2  690.240
scan_in[5]      input      Metal2  693.120
scan_in[6]      input      Metal2  696.000
scan_in[7]      input      Metal2  698.880
scan_en         input      Metal2  701.760
cfg_wvalid      input      Metal2  704.640
cfg_wstrb[3]    input      Metal2  707.520
cfg_wstrb[2]    input      Metal2  710.400
cfg_wstrb[1]    input      Metal2  713.280
cfg_wstrb[0]    input      Metal2  716.160
cfg_wready      output     Metal2  719.040
cfg_wdata[31]   input      Metal2  721.920
cfg_wdata[30]   input      Metal2  724.800
cfg_wdata[29]   input      Metal2  727.680
cfg_wdata[28]   input      Metal2  730.560
cfg_wdata[27]   input      Metal2  733.440
cfg_wdata[26]   input      Metal2  736.320
cfg_wdata[25]   input      Metal2  739.200
cfg_wdata[24]   input      Metal2  742.080
cfg_wdata[23]   input      Metal2  744.960
cfg_wdata[22]   input      Metal2  747.840
cfg_wdata[21]   input      Metal2  750.720
cfg_wdata[20]   input      Metal2  753.600
cfg_wdata[19]   input      Metal2  756.480
cfg_wdata[18]   input      Metal2  759.360
cfg_wdata[17]   input      Metal2  762.240
cfg_wdata[16]   input      Metal2  765.120
cfg_wdata[15]   input      Metal2  768.000
cfg_wdata[14]   input      Metal2  770.880
cfg_wdata[13]   input      Metal2  773.760
cfg_wdata[12]   input      Metal2  776.640
cfg_wdata[11]   input      Metal2  779.520
cfg_wdata[10]   input      Metal2  782.400
cfg_wdata[9]    input      Metal2  785.280
cfg_wdata[8]    input      Metal2  788.160
cfg_wdata[7]    input      Metal2  791.040
cfg_wdata[6]    input      Metal2  793.920
cfg_wdata[5]    input      Metal2  796.800
cfg_wdata[4]    input      Metal2  799.680
cfg_wdata[3]    input      Metal2  802.560
cfg_wdata[2]    input      Metal2  805.440
cfg_wdata[1]    input      Metal2  808.320
cfg_wdata[0]    input      Metal2  811.200
cfg_bvalid      output     Metal2  814.080
cfg_bresp[1]    output     Metal2  816.960
cfg_bresp[0]    output     Metal2  819.840
cfg_bready      input      Metal2  822.720
cfg_awvalid     input      Metal2  825.600
cfg_awready     output     Metal2  828.480
cfg_awaddr[11]  input      Metal2  831.360
cfg_awaddr[10]  input      Metal2  834.240
cfg_awaddr[9]   input      Metal2  837.120
cfg_awaddr[8]   input      Metal2  840.000
cfg_awaddr[7]   input      Metal2  842.880
cfg_awaddr[6]   input      Metal2  845.760
cfg_awaddr[5]   input      Metal2  848.640
cfg_awaddr[4]   input      Metal2  851.520
cfg_awaddr[3]   input      Metal2  854.400
cfg_awaddr[2]   input      Metal2  857.280
cfg_awaddr[1]   input      Metal2  860.160
cfg_awaddr[0]   input      Metal2  863.040
rst_n           input      Metal2  865.920
clk             input      Metal2  868.800
cfg_clk         input      Metal2  880.320
cfg_rst_n       input      Metal2  883.200
cfg_araddr[0]   input      Metal2  886.080
cfg_araddr[1]   input      Metal2  888.960
cfg_araddr[2]   input      Metal2  891.840
cfg_araddr[3]   input      Metal2  894.720
cfg_araddr[4]   input      Metal2  897.600
cfg_araddr[5]   input      Metal2  900.480
cfg_araddr[6]   input      Metal2  903.360
cfg_araddr[7]   input      Metal2  906.240
cfg_araddr[8]   input      Metal2  909.120
cfg_araddr[9]   input      Metal2  912.000
cfg_araddr[10]  input      Metal2  914.880
cfg_araddr[11]  input      Metal2  917.760
cfg_arready     output     Metal2  920.640
cfg_arvalid     input      Metal2  923.520
cfg_rdata[0]    output     Metal2  926.400
cfg_rdata[1]    output     Metal2  929.280
cfg_rdata[2]    output     Metal2  932.160
cfg_rdata[3]    output     Metal2  935.040
cfg_rdata[4]    output     Metal2  937.920
cfg_rdata[5]    output     Metal2  940.800
cfg_rdata[6]    output     Metal2  943.680
cfg_rdata[7]    output     Metal2  946.560
cfg_rdata[8]    output     Metal2  949.440
cfg_rdata[9]    output     Metal2  952.320
cfg_rdata[10]   output     Metal2  955.200
cfg_rdata[11]   output     Metal2  958.080
cfg_rdata[12]   output     Metal2  960.960
cfg_rdata[13]   output     Metal2  963.840
cfg_rdata[14]   output     Metal2  966.720
cfg_rdata[15]   output     Metal2  969.600
cfg_rdata[16]   output     Metal2  972.480
cfg_rdata[17]   output     Metal2  975.360
cfg_rdata[18]   output     Metal2  978.240
cfg_rdata[19]   output     Metal2  981.120
cfg_rdata[20]   output     Metal2  984.000
cfg_rdata[21]   output     Metal2  986.880
cfg_rdata[22]   output     Metal2  989.760
cfg_rdata[23]   output     Metal2  992.640
cfg_rdata[24]   output     Metal2  995.520
cfg_rdata[25]   output     Metal2  998.400
cfg_rdata[26]   output     Metal2  1,001.280
cfg_rdata[27]   output     Metal2  1,004.160
cfg_rdata[28]   output     Metal2  1,007.040
cfg_rdata[29]   output     Metal2  1,009.920
cfg_rdata[30]   output     Metal2  1,012.800
cfg_rdata[31]   output     Metal2  1,015.680
cfg_rready      input      Metal2  1,018.560
cfg_rresp[0]    output     Metal2  1,021.440
cfg_rresp[1]    output     Metal2  1,024.320
cfg_rvalid      output     Metal2  1,027.200
cfg_irq         output     Metal2  1,030.080
scan_out[0]     output     Metal2  1,032.960
scan_out[1]     output     Metal2  1,035.840
scan_out[2]     output     Metal2  1,038.720
scan_out[3]     output     Metal2  1,041.600
scan_out[4]     output     Metal2  1,044.480
scan_out[5]     output     Metal2  1,047.360
scan_out[6]     output     Metal2  1,050.240
scan_out[7]     output     Metal2  1,053.120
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
VDD  TopMetal1  8.00        1,724.700
===  =========  ==========  ===========
