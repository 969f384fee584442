`verilator_config
// the partition is built once and serves its five instances
hier_block -module "gf_chan"
