# Timing repair after global placement

set setup_margin 0
set max_utilization 80
