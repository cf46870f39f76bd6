(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "io_case")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "io_case")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT launch_data/Q phy.data_pin\[0\].pad\$IOL/TXDATA0 (5000:5200:5400) (5000:5200:5400))
        (INTERCONNECT launch_enable/Q phy.data_pin\[0\].pad\$IOL/TSDATA0 (2800:3000:3200) (2800:3000:3200))
        (INTERCONNECT sys_reset/Q phy.data_pin\[0\].pad\$IOL/LSR (2400:2500:2600) (2400:2500:2600))
        (INTERCONNECT phy.data_pin\[0\].pad\$IOL/IOLDO phy.data_pin\[0\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT phy.data_pin\[0\].pad\$IOL/IOLTO phy.data_pin\[0\].pad/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT phy.data_pin\[0\].pad/O phy.data_pin\[0\].pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT phy.data_pin\[0\].pad\$IOL/INFF phy.capture_fall/M (557:604:651) (557:604:651))
        (INTERCONNECT phy.capture_fall/Q read_phase/DI (3105:3305:3505) (3105:3305:3505))
        (INTERCONNECT read_phase/Q launch_data/DI (300:320:340) (300:320:340))
        (INTERCONNECT launch_data/Q launch_enable/DI (300:320:340) (300:320:340))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sys_reset)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_data)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (199:199:199))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_enable)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (199:199:199))
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE phy.data_pin\[0\].pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge CE) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge CE) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE phy.data_pin\[0\].pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE phy.capture_fall)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (199:199:199))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE read_phase)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (180:190:200) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (180:190:200) (0:0:0))
    )
  )
)
