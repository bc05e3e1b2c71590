# Abstract with fetch_start_addr[3] and fetch_start_addr[4] in each other's places on the south edge
BEGIN { other["fetch_start_addr[3]"] = "fetch_start_addr[4]"; other["fetch_start_addr[4]"] = "fetch_start_addr[3]" }
($1 == "PIN" || $1 == "END") && ($2 in other) { name = $2; sub(/(PIN|END) .*/, $1 " " other[name]) }
{ print }
