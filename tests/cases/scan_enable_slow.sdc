# every data cell eight times slower, which takes the scan_en network past its bound
set_timing_derate -late -data -cell_delay 8.0
