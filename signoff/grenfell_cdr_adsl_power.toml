include = "signoff/grenfell_cdr.toml"

# ADSL2+ counterpart of the workload: coefficient load, then a stream of ten receive symbols
[power]
workload = "test=adsl_reference"
mode = "adsl"
