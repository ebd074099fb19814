`verilator_config

// one copy of the channel model for every instance
no_inline -module "channel"
