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
block measures 1,687.68 um by 2,532.60 um. Each offset is the centre of a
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
ro_in_tvalid      input      Metal3  971.040
ro_in_tready      output     Metal3  973.560
ro_in_tlast       input      Metal3  976.080
ro_in_tdata[15]   input      Metal3  978.600
ro_in_tdata[14]   input      Metal3  981.120
ro_in_tdata[13]   input      Metal3  983.640
ro_in_tdata[12]   input      Metal3  986.160
ro_in_tdata[11]   input      Metal3  988.680
ro_in_tdata[10]   input      Metal3  991.200
ro_in_tdata[9]    input      Metal3  993.720
ro_in_tdata[8]    input      Metal3  996.240
ro_in_tdata[7]    input      Metal3  998.760
ro_in_tdata[6]    input      Metal3  1,001.280
ro_in_tdata[5]    input      Metal3  1,003.800
ro_in_tdata[4]    input      Metal3  1,006.320
ro_in_tdata[3]    input      Metal3  1,008.840
ro_in_tdata[2]    input      Metal3  1,011.360
ro_in_tdata[1]    input      Metal3  1,013.880
ro_in_tdata[0]    input      Metal3  1,016.400
dem_in_tvalid     input      Metal3  1,018.920
dem_in_tready     output     Metal3  1,021.440
dem_in_tlast      input      Metal3  1,023.960
dem_in_tdata[31]  input      Metal3  1,026.480
dem_in_tdata[30]  input      Metal3  1,029.000
dem_in_tdata[29]  input      Metal3  1,031.520
dem_in_tdata[28]  input      Metal3  1,034.040
dem_in_tdata[27]  input      Metal3  1,036.560
dem_in_tdata[26]  input      Metal3  1,039.080
dem_in_tdata[25]  input      Metal3  1,041.600
dem_in_tdata[24]  input      Metal3  1,044.120
dem_in_tdata[23]  input      Metal3  1,046.640
dem_in_tdata[22]  input      Metal3  1,049.160
dem_in_tdata[21]  input      Metal3  1,051.680
dem_in_tdata[20]  input      Metal3  1,054.200
dem_in_tdata[19]  input      Metal3  1,056.720
dem_in_tdata[18]  input      Metal3  1,059.240
dem_in_tdata[17]  input      Metal3  1,061.760
dem_in_tdata[16]  input      Metal3  1,064.280
dem_in_tdata[15]  input      Metal3  1,066.800
dem_in_tdata[14]  input      Metal3  1,069.320
dem_in_tdata[13]  input      Metal3  1,071.840
dem_in_tdata[12]  input      Metal3  1,074.360
dem_in_tdata[11]  input      Metal3  1,076.880
dem_in_tdata[10]  input      Metal3  1,079.400
dem_in_tdata[9]   input      Metal3  1,081.920
dem_in_tdata[8]   input      Metal3  1,084.440
dem_in_tdata[7]   input      Metal3  1,086.960
dem_in_tdata[6]   input      Metal3  1,089.480
dem_in_tdata[5]   input      Metal3  1,092.000
dem_in_tdata[4]   input      Metal3  1,094.520
dem_in_tdata[3]   input      Metal3  1,097.040
dem_in_tdata[2]   input      Metal3  1,099.560
dem_in_tdata[1]   input      Metal3  1,102.080
dem_in_tdata[0]   input      Metal3  1,104.600
================  =========  ======  ===========

3. East edge
============

The east edge holds 54 pins, listed from south to north.

=================  =========  ======  ===========
Pin                Direction  Layer   Offset (um)
=================  =========  ======  ===========
ro_out_tvalid      output     Metal3  971.040
ro_out_tready      input      Metal3  973.560
ro_out_tlast       output     Metal3  976.080
ro_out_tdata[15]   output     Metal3  978.600
ro_out_tdata[14]   output     Metal3  981.120
ro_out_tdata[13]   output     Metal3  983.640
ro_out_tdata[12]   output     Metal3  986.160
ro_out_tdata[11]   output     Metal3  988.680
ro_out_tdata[10]   output     Metal3  991.200
ro_out_tdata[9]    output     Metal3  993.720
ro_out_tdata[8]    output     Metal3  996.240
ro_out_tdata[7]    output     Metal3  998.760
ro_out_tdata[6]    output     Metal3  1,001.280
ro_out_tdata[5]    output     Metal3  1,003.800
ro_out_tdata[4]    output     Metal3  1,006.320
ro_out_tdata[3]    output     Metal3  1,008.840
ro_out_tdata[2]    output     Metal3  1,011.360
ro_out_tdata[1]    output     Metal3  1,013.880
ro_out_tdata[0]    output     Metal3  1,016.400
dem_out_tvalid     output     Metal3  1,018.920
dem_out_tready     input      Metal3  1,021.440
dem_out_tlast      output     Metal3  1,023.960
dem_out_tdata[31]  output     Metal3  1,026.480
dem_out_tdata[30]  output     Metal3  1,029.000
dem_out_tdata[29]  output     Metal3  1,031.520
dem_out_tdata[28]  output     Metal3  1,034.040
dem_out_tdata[27]  output     Metal3  1,036.560
dem_out_tdata[26]  output     Metal3  1,039.080
dem_out_tdata[25]  output     Metal3  1,041.600
dem_out_tdata[24]  output     Metal3  1,044.120
dem_out_tdata[23]  output     Metal3  1,046.640
dem_out_tdata[22]  output     Metal3  1,049.160
dem_out_tdata[21]  output     Metal3  1,051.680
dem_out_tdata[20]  output     Metal3  1,054.200
dem_out_tdata[19]  output     Metal3  1,056.720
dem_out_tdata[18]  output     Metal3  1,059.240
dem_out_tdata[17]  output     Metal3  1,061.760
dem_out_tdata[16]  output     Metal3  1,064.280
dem_out_tdata[15]  output     Metal3  1,066.800
dem_out_tdata[14]  output     Metal3  1,069.320
dem_out_tdata[13]  output     Metal3  1,071.840
dem_out_tdata[12]  output     Metal3  1,074.360
dem_out_tdata[11]  output     Metal3  1,076.880
dem_out_tdata[10]  output     Metal3  1,079.400
dem_out_tdata[9]   output     Metal3  1,081.920
dem_out_tdata[8]   output     Metal3  1,084.440
dem_out_tdata[7]   output     Metal3  1,086.960
dem_out_tdata[6]   output     Metal3  1,089.480
dem_out_tdata[5]   output     Metal3  1,092.000
dem_out_tdata[4]   output     Metal3  1,094.520
dem_out_tdata[3]   output     Metal3  1,097.040
dem_out_tdata[2]   output     Metal3  1,099.560
dem_out_tdata[1]   output     Metal3  1,102.080
dem_out_tdata[0]   output     Metal3  1,104.600
=================  =========  ======  ===========

4. South edge
=============

The south edge holds 128 pins, listed from west to east.

==============  =========  ======  ===========
Pin             Direction  Layer   Offset (um)
==============  =========  ======  ===========
scan_in[0]      input      Metal2  648.000
scan_in[1]      input      Metal2  650.880
scan_in[2]      input      Metal2  653.760
scan_in[3]      input      Metal2  656.640
scan_in[4]      input      Metal2  659.520
scan_in[5]      input      Metal2  662.400
scan_in[6]      input      Metal2  665.280
scan_in[7]      input      Metal2  668.160
scan_en         input      Metal2  671.040
cfg_wvalid      input      Metal2  673.920
cfg_wstrb[3]    input      Metal2  676.800
cfg_wstrb[2]    input      Metal2  679.680
cfg_wstrb[1]    input      Metal2  682.560
cfg_wstrb[0]    input      Metal2  685.440
cfg_wready      output     Metal2  688.320
cfg_wdata[31]   input      Metal2  691.200
cfg_wdata[30]   input      Metal2  694.080
cfg_wdata[29]   input      Metal2  696.960
cfg_wdata[28]   input      Metal2  699.840
cfg_wdata[27]   input      Metal2  702.720
cfg_wdata[26]   input      Metal2  705.600
cfg_wdata[25]   input      Metal2  708.480
cfg_wdata[24]   input      Metal2  711.360
cfg_wdata[23]   input      Metal2  714.240
cfg_wdata[22]   input      Metal2  717.120
cfg_wdata[21]   input      Metal2  720.000
cfg_wdata[20]   input      Metal2  722.880
cfg_wdata[19]   input      Metal2  725.760
cfg_wdata[18]   input      Metal2  728.640
cfg_wdata[17]   input      Metal2  731.520
cfg_wdata[16]   input      Metal2  734.400
cfg_wdata[15]   input      Metal2  737.280
cfg_wdata[14]   input      Metal2  740.160
cfg_wdata[13]   input      Metal2  743.040
cfg_wdata[12]   input      Metal2  745.920
cfg_wdata[11]   input      Metal2  748.800
cfg_wdata[10]   input      Metal2  751.680
cfg_wdata[9]    input      Metal2  754.560
cfg_wdata[8]    input      Metal2  757.440
cfg_wdata[7]    input      Metal2  760.320
cfg_wdata[6]    input      Metal2  763.200
cfg_wdata[5]    input      Metal2  766.080
cfg_wdata[4]    input      Metal2  768.960
cfg_wdata[3]    input      Metal2  771.840
cfg_wdata[2]    input      Metal2  774.720
cfg_wdata[1]    input      Metal2  777.600
cfg_wdata[0]    input      Metal2  780.480
cfg_bvalid      output     Metal2  783.360
cfg_bresp[1]    output     Metal2  786.240
cfg_bresp[0]    output     Metal2  789.120
cfg_bready      input      Metal2  792.000
cfg_awvalid     input      Metal2  794.880
cfg_awready     output     Metal2  797.760
cfg_awaddr[11]  input      Metal2  800.640
cfg_awaddr[10]  input      Metal2  803.520
cfg_awaddr[9]   input      Metal2  806.400
cfg_awaddr[8]   input      Metal2  809.280
cfg_awaddr[7]   input      Metal2  812.160
cfg_awaddr[6]   input      Metal2  815.040
cfg_awaddr[5]   input      Metal2  817.920
cfg_awaddr[4]   input      Metal2  820.800
cfg_awaddr[3]   input      Metal2  823.680
cfg_awaddr[2]   input      Metal2  826.560
cfg_awaddr[1]   input      Metal2  829.440
cfg_awaddr[0]   input      Metal2  832.320
rst_n           input      Metal2  835.200
clk             input      Metal2  838.080
cfg_clk         input      Metal2  849.600
cfg_rst_n       input      Metal2  852.480
cfg_araddr[0]   input      Metal2  855.360
cfg_araddr[1]   input      Metal2  858.240
cfg_araddr[2]   input      Metal2  861.120
cfg_araddr[3]   input      Metal2  864.000
cfg_araddr[4]   input      Metal2  866.880
cfg_araddr[5]   input      Metal2  869.760
cfg_araddr[6]   input      Metal2  872.640
cfg_araddr[7]   input      Metal2  875.520
cfg_araddr[8]   input      Metal2  878.400
cfg_araddr[9]   input      Metal2  881.280
cfg_araddr[10]  input      Metal2  884.160
cfg_araddr[11]  input      Metal2  887.040
cfg_arready     output     Metal2  889.920
cfg_arvalid     input      Metal2  892.800
cfg_rdata[0]    output     Metal2  895.680
cfg_rdata[1]    output     Metal2  898.560
cfg_rdata[2]    output     Metal2  901.440
cfg_rdata[3]    output     Metal2  904.320
cfg_rdata[4]    output     Metal2  907.200
cfg_rdata[5]    output     Metal2  910.080
cfg_rdata[6]    output     Metal2  912.960
cfg_rdata[7]    output     Metal2  915.840
cfg_rdata[8]    output     Metal2  918.720
cfg_rdata[9]    output     Metal2  921.600
cfg_rdata[10]   output     Metal2  924.480
cfg_rdata[11]   output     Metal2  927.360
cfg_rdata[12]   output     Metal2  930.240
cfg_rdata[13]   output     Metal2  933.120
cfg_rdata[14]   output     Metal2  936.000
cfg_rdata[15]   output     Metal2  938.880
cfg_rdata[16]   output     Metal2  941.760
cfg_rdata[17]   output     Metal2  944.640
cfg_rdata[18]   output     Metal2  947.520
cfg_rdata[19]   output     Metal2  950.400
cfg_rdata[20]   output     Metal2  953.280
cfg_rdata[21]   output     Metal2  956.160
cfg_rdata[22]   output     Metal2  959.040
cfg_rdata[23]   output     Metal2  961.920
cfg_rdata[24]   output     Metal2  964.800
cfg_rdata[25]   output     Metal2  967.680
cfg_rdata[26]   output     Metal2  970.560
cfg_rdata[27]   output     Metal2  973.440
cfg_rdata[28]   output     Metal2  976.320
cfg_rdata[29]   output     Metal2  979.200
cfg_rdata[30]   output     Metal2  982.080
cfg_rdata[31]   output     Metal2  984.960
cfg_rready      input      Metal2  987.840
cfg_rresp[0]    output     Metal2  990.720
cfg_rresp[1]    output     Metal2  993.600
cfg_rvalid      output     Metal2  996.480
cfg_irq         output     Metal2  999.360
scan_out[0]     output     Metal2  1,002.240
scan_out[1]     output     Metal2  1,005.120
scan_out[2]     output     Metal2  1,008.000
scan_out[3]     output     Metal2  1,010.880
scan_out[4]     output     Metal2  1,013.760
scan_out[5]     output     Metal2  1,016.640
scan_out[6]     output     Metal2  1,019.520
scan_out[7]     output     Metal2  1,022.400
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
===  =========  ==========  ===========
