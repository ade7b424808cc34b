missing_spef: ECO: no sign-off parasitics build/tests/eco/none/SS.spef
missing_instance: ECO: no instance spare_99_inv_0
driven_pin: ECO: u_finalize.slot_odd$_DFF_P_/D is on
removed_driver: ECO: u_finalize.slot_odd$_DFF_P_ still drives
