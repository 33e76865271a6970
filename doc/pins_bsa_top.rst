.. written by scripts/pin_table.tcl (make pin-tables) from build/bsa_top/final.odb and constraints/bsa_top_func.sdc

.. table:: Signal pins of ``bsa_top`` (2625.12 x 1750.14 um), from the build of run top-final-4

   ===================  =========  =====  ==============  =========  =======  ======================
   port                 direction  edge   layer           from (um)  to (um)  clock
   ===================  =========  =====  ==============  =========  =======  ======================
   ``core_clk``         input      west   Metal3          11.34      11.34    core_clk source
   ``core_rst_n``       input      west   Metal3          11.76      11.76    asynchronous, core_clk
   ``tw_data[15:0]``    input      west   Metal3          36.12      43.68    core_clk
   ``tw_k[1:0]``        input      west   Metal3          37.80      41.16    core_clk
   ``tw_err``           input      west   Metal3          39.48      39.48    core_clk
   ``smp_data[127:0]``  input      north  Metal2, Metal4  1306.56    1345.92  core_clk
   ``smp_valid``        input      north  Metal4          1307.04    1307.04  core_clk
   ``smp_first``        input      north  Metal4          1328.16    1328.16  core_clk
   ``drn_data[63:0]``   output     east   Metal3          861.00     888.72   core_clk
   ``drn_last``         output     east   Metal3          863.10     863.10   core_clk
   ``drn_ready``        input      east   Metal3          876.96     876.96   core_clk
   ``drn_valid``        output     east   Metal3          882.00     882.00   core_clk
   ``hrdata[31:0]``     output     south  Metal2          1306.08    1344.00  hclk
   ``scan_in[10:0]``    input      south  Metal4          1306.08    1345.44  core_clk
   ``scan_out[10:0]``   output     south  Metal4          1306.56    1344.00  core_clk
   ``htrans[1:0]``      input      south  Metal2          1307.52    1345.44  hclk
   ``hwdata[31:0]``     input      south  Metal2, Metal4  1308.96    1341.60  hclk
   ``hsize[2:0]``       input      south  Metal2          1309.44    1335.36  hclk
   ``haddr[11:0]``      input      south  Metal2          1310.40    1344.96  hclk
   ``test_mode``        input      south  Metal4          1310.40    1310.40  held at 0
   ``hwrite``           input      south  Metal4          1311.84    1311.84  hclk
   ``scan_out[11]``     output     south  Metal4          1313.28    1313.28  hclk
   ``scan_in[11]``      input      south  Metal4          1315.68    1315.68  hclk
   ``scan_en``          input      south  Metal4          1316.64    1316.64  held at 0
   ``hresetn``          input      south  Metal2          1325.28    1325.28  hclk
   ``hclk``             input      south  Metal2          1332.00    1332.00  hclk source
   ``hresp``            output     south  Metal2          1332.96    1332.96  hclk
   ``hreadyout``        output     south  Metal2          1333.44    1333.44  hclk
   ``hsel``             input      south  Metal2          1340.64    1340.64  hclk
   ``hready``           input      south  Metal2          1344.48    1344.48  hclk
   ===================  =========  =====  ==============  =========  =======  ======================
