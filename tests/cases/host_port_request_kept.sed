/^      if (!core_up)$/,/^        req_level <= 1'b0;$/d
s/^      else if (start)$/      if (start)/
s/^\(  wire start = host_req & ~req_level & ~host_ack & ~done_seen\) & core_up & ~req_dropped;$/\1;/
