# The typical view's hold arcs of bl_sof lose their minus signs, which asks the top for about 160 ps more hold there than the block needs.
# Damages: dipladenia_wb_typical.lib
# Expected: handoff check: FAIL timing view typical bl_sof input hold
/^    pin("bl_sof") {$/,/^    }$/{
  /timing_type : hold_rising;/,/^      }$/s/\([",]\)-/\1/g
}
