# Reads a DEF of the small test design with the technology and cell LEFs and writes it as
# a database for the checks.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
