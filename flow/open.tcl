# Kasos-TPG stage start

set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(STAGE_IN).odb
read_sdc $::env(SDC_FUNC)
source $::env(SETRC)
