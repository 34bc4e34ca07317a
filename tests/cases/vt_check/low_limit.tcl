# An SLVT limit below any routed layout's share, which the check must refuse
set slvt_limit 0.01
