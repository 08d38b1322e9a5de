/^    pin("m_axis_tready") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/s/values("[^"]*")/values("900.00000")/
}
