s/product_common\[j\] <= 31'(replica_u\[j\]) \* 31'(coef_sum\[j\]);/product_common[j] <= 31'($signed(30'(31'(replica_u[j]) * 31'(coef_sum[j]))));/
