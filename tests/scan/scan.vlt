`verilator_config

// one copy of the channel model for all six instances
no_inline -module "channel"
