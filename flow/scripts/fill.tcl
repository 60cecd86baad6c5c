# Fill cells

# Rows take the filler of their neighbours' Vt, so every flavour is listed.
# With the LVT fillers alone, fill stopped with DPL-0050 on the RVT rows.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
