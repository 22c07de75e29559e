(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT g_side\[0\].pll/CLKOS2 g_side\[0\].crossing_toggle_TRELLIS_FF_Q/CLK (600:650:700) (600:650:700))
        (INTERCONNECT g_side\[0\].crossing_toggle_TRELLIS_FF_Q/Q g_side\[0\].sample_rise_TRELLIS_FF_Q/M (500:550:600) (500:550:600))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO g_side\[0\].sample_rise_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sclk_l)
    (DELAY (ABSOLUTE (IOPATH CLKI CLKO (0:0:0) (0:0:0))))
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE g_side\[0\].pll)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE g_side\[0\].crossing_toggle_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (379:419:460) (379:419:460))))
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE g_side\[0\].sample_rise_TRELLIS_FF_Q)
    (DELAY (ABSOLUTE (IOPATH CLK Q (379:419:460) (379:419:460))))
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
)
