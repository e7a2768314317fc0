# Bacolod-SRU functional mode

set sru_mode func
source constraints/sru_common.sdc
