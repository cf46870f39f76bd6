(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "capture_case")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "capture_case")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT phy.capture_register/Q phy.capture_fall/DI (310:340:370) (310:340:370))
        (INTERCONNECT phy.capture_fall/Q read_phase/DI (3105:3305:3505) (3105:3305:3505))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE phy.capture_register)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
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
      (SETUPHOLD (posedge DI) (negedge CLK) (180:190:200) (0:0:0))
      (SETUPHOLD (negedge DI) (negedge CLK) (180:190:200) (0:0:0))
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
