`verilator_config
// Training state the link unit bench reads by name
public_flat_rd -module "link_train" -var "start_q"
public_flat_rd -module "link_train" -var "mode"
public_flat_rd -module "link_train" -var "centre"
public_flat_rd -module "link_train" -var "width"
public_flat_rd -module "link_train" -var "slip"
public_flat_rd -module "link_train" -var "swept"
public_flat_rd -module "link_eye" -var "memory"
public_flat_rd -module "link_framer" -var "pending"
public_flat_rd -module "link_framer" -var "active"
