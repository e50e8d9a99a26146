`verilator_config

// Copies of triplicated registers, read by the watch and listed by --fault-list
public_flat_rd -module "tmr_copy" -var "tmr_q"

// Upset hooks of plain registers, followed by the watch and listed by --fault-list
public_flat_rd -module "fault_upset" -var "apart"
public_flat_rd -module "fault_upset" -var "upset"

// Distributed RAMs, followed by the watch and listed by --fault-list with their width and depth
public_flat_rd -module "ram_lut" -var "fault_apart"
public_flat_rd -module "ram_lut" -var "mem"
