set_thread_count $::env(FLOW_THREADS)
read_db $::env(PROBE_IN)
set block [ord::get_db_block]

# The supply check first reconnects every pin that the stored rules cover, so the rules are
# cleared before the pin is taken off VDD. The cell is a scan enable buffer, which stitching
# adds after the grid is built.
clear_global_connect
set buffer [$block findInst scan_en_buffer_0]
[$buffer findITerm VDD] disconnect
puts "Left [$buffer getName]/VDD unconnected"

write_db $::env(PROBE_OUT)
