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
