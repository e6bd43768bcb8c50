# A merge whose ready copy follows the grant a cycle late
s/ready <= grant_next;/ready <= grant;/
