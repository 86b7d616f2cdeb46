#==========================================================
# floorplan_pin_order.tcl : west order with in_valid after in_ready
#==========================================================
set west_pin_groups {
    in_data        512
    in_side        32
    in_ready       0
    in_valid       0
    in_credit_req  0
    in_credit_rsp  0
    crd_return_req 0
    crd_return_rsp 0
    crd_ready      0
    out_data       512
    out_side       32
    out_valid      0
}
