# Extraction of the routed ECO database for the repair on its own
# parasitics (eco_fix_shift.tcl, eco_fix.tcl). It runs in a session of its
# own and writes no database: the extraction rewrites the routed wires in
# the database it reads, and a detailed route of 20 changed nets on a
# database so extracted counted 651,014 violations at 10% of its first
# pass, against 60 without it (probes top-eco-fix-probe-5 and -4).
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_eco.odb
source $::env(TOP_FLOW)/eco_fix_common.tcl
eco_fix_extract $::env(TOP_BUILD)/5_eco_fix.spef
