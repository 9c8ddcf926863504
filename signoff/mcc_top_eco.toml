# Release 1.1: the top after the composite back-off ECO on release 1.0's
# routed top, as run from commit ee8af0b. The design is the patched copy under
# build/eco/src (make eco-source), and the rest follows the top's own
# configuration. It stays as the pattern of a functional ECO's sign-off.
include = "signoff/mcc_top.limits.toml"
design = "build/eco/design.json"

[vars]
channel = "build/flow/mcc_channel/results/ihp-sg13g2/mcc_channel/base_eco"
channel_report = "build/signoff/mcc_channel/report.json"
release = "base_eco"
variant = "base_eco_backoff_eco"

[files]
synth = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$variant/1_2_yosys.v"
odb = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$variant/6_final.odb"
gds = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$variant/6_final.gds"

# Release 1.0's routed top, as the ECO found it. Only the cells of the old
# cones that the change left without a load are removed; their names come
# from the ECO's own list (make eco-except-check compares them).
[frozen]
start = "build/flow/mcc_top/results/ihp-sg13g2/mcc_top/$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the composite back-off replaces the combiner's pair-sum and egress cones and the read-back of CONTROL bits 25:24; the old cells of those cones drive nothing afterwards and are removed"
except = [
  "u_combiner._1505_", "u_combiner._1506_", "u_combiner._1507_", "u_combiner._1508_", "u_combiner._1509_",
  "u_combiner._1510_", "u_combiner._1511_", "u_combiner._1512_", "u_combiner._1513_", "u_combiner._1514_",
  "u_combiner._1515_", "u_combiner._1516_", "u_combiner._1517_", "u_combiner._1518_", "u_combiner._1519_",
  "u_combiner._1520_", "u_combiner._1521_", "u_combiner._1522_", "u_combiner._1523_", "u_combiner._1524_",
  "u_combiner._1525_", "u_combiner._1526_", "u_combiner._1527_", "u_combiner._1528_", "u_combiner._1529_",
  "u_combiner._1530_", "u_combiner._1531_", "u_combiner._1532_", "u_combiner._1533_", "u_combiner._1534_",
  "u_combiner._1535_", "u_combiner._1536_", "u_combiner._1537_", "u_combiner._1538_", "u_combiner._1539_",
  "u_combiner._1540_", "u_combiner._1541_", "u_combiner._1542_", "u_combiner._1543_", "u_combiner._1544_",
  "u_combiner._1545_", "u_combiner._1546_", "u_combiner._1547_", "u_combiner._1548_", "u_combiner._1549_",
  "u_combiner._1550_", "u_combiner._1551_", "u_combiner._1552_", "u_combiner._1553_", "u_combiner._1554_",
  "u_combiner._1555_", "u_combiner._1556_", "u_combiner._1557_", "u_combiner._1558_", "u_combiner._1559_",
  "u_combiner._1560_", "u_combiner._1561_", "u_combiner._1562_", "u_combiner._1563_", "u_combiner._1564_",
  "u_combiner._1565_", "u_combiner._1566_", "u_combiner._1567_", "u_combiner._1568_", "u_combiner._1569_",
  "u_combiner._1570_", "u_combiner._1571_", "u_combiner._1572_", "u_combiner._1573_", "u_combiner._1574_",
  "u_combiner._1575_", "u_combiner._1576_", "u_combiner._1577_", "u_combiner._1578_", "u_combiner._1579_",
  "u_combiner._1580_", "u_combiner._1581_", "u_combiner._1582_", "u_combiner._1583_", "u_combiner._1584_",
  "u_combiner._1585_", "u_combiner._1586_", "u_combiner._1587_", "u_combiner._1588_", "u_combiner._1589_",
  "u_combiner._1590_", "u_combiner._1591_", "u_combiner._1592_", "u_combiner._1593_", "u_combiner._1594_",
  "u_combiner._1595_", "u_combiner._1596_", "u_combiner._1597_", "u_combiner._1598_", "u_combiner._1599_",
  "u_combiner._1600_", "u_combiner._1601_", "u_combiner._1602_", "u_combiner._1603_", "u_combiner._1604_",
  "u_combiner._1605_", "u_combiner._1606_", "u_combiner._1607_", "u_combiner._1608_", "u_combiner._1609_",
  "u_combiner._1610_", "u_combiner._1611_", "u_combiner._1612_", "u_combiner._1613_", "u_combiner._1614_",
  "u_combiner._1615_", "u_combiner._1616_", "u_combiner._1617_", "u_combiner._1620_", "u_combiner._1621_",
  "u_combiner._1622_", "u_combiner._1623_", "u_combiner._1624_", "u_combiner._1625_", "u_combiner._1631_",
  "u_combiner._1632_", "u_combiner._1633_", "u_combiner._1634_", "u_combiner._1635_", "u_combiner._1636_",
  "u_combiner._1637_", "u_combiner._1638_", "u_combiner._1639_", "u_combiner._1640_", "u_combiner._1641_",
  "u_combiner._1642_", "u_combiner._1643_", "u_combiner._1644_", "u_combiner._1645_", "u_combiner._1646_",
  "u_combiner._1647_", "u_combiner._1648_", "u_combiner._1649_", "u_combiner._1650_", "u_combiner._1651_",
  "u_combiner._1652_", "u_combiner._1653_", "u_combiner._1654_", "u_combiner._1655_", "u_combiner._1656_",
  "u_combiner._1657_", "u_combiner._1658_", "u_combiner._1659_", "u_combiner._1660_", "u_combiner._1661_",
  "u_combiner._1662_", "u_combiner._1663_", "u_combiner._1664_", "u_combiner._1665_", "u_combiner._1666_",
  "u_combiner._1667_", "u_combiner._1668_", "u_combiner._1670_", "u_combiner._1671_", "u_combiner._1672_",
  "u_combiner._1673_", "u_combiner._1674_", "u_combiner._1675_", "u_combiner._1676_", "u_combiner._1677_",
  "u_combiner._1678_", "u_combiner._1679_", "u_combiner._1680_", "u_combiner._1681_", "u_combiner._1682_",
  "u_combiner._1683_", "u_combiner._1686_", "u_combiner._1687_", "u_combiner._1688_", "u_combiner._1689_",
  "u_combiner._1690_", "u_combiner._1691_", "u_combiner._1692_", "u_combiner._1693_", "u_combiner._1694_",
  "u_combiner._1695_", "u_combiner._1696_", "u_combiner._1697_", "u_combiner._1698_", "u_combiner._1699_",
  "u_combiner._1700_", "u_combiner._1701_", "u_combiner._1702_", "u_combiner._1703_", "u_combiner._1704_",
  "u_combiner._1705_", "u_combiner._1706_", "u_combiner._1707_", "u_combiner._1709_", "u_combiner._1710_",
  "u_combiner._1711_", "u_combiner._1712_", "u_combiner._1713_", "u_combiner._1714_", "u_combiner._1715_",
  "u_combiner._1716_", "u_combiner._1717_", "u_combiner._1718_", "u_combiner._1719_", "u_combiner._1720_",
  "u_combiner._1721_", "u_combiner._1722_", "u_combiner._1723_", "u_combiner._1724_", "u_combiner._1725_",
  "u_combiner._1726_", "u_combiner._1727_", "u_combiner._1728_", "u_combiner._1729_", "u_combiner._1730_",
  "u_combiner._1731_", "u_combiner._1732_", "u_combiner._1733_", "u_combiner._1734_", "u_combiner._1735_",
  "u_combiner._1736_", "u_combiner._1737_", "u_combiner._1738_", "u_combiner._1739_", "u_combiner._1740_",
  "u_combiner._1741_", "u_combiner._1742_", "u_combiner._1743_", "u_combiner._1744_", "u_combiner._1745_",
  "u_combiner._1746_", "u_combiner._1747_", "u_combiner._1748_", "u_combiner._1749_", "u_combiner._1750_",
  "u_combiner._1751_", "u_combiner._1752_", "u_combiner._1753_", "u_combiner._1754_", "u_combiner._1755_",
  "u_combiner._1756_", "u_combiner._1757_", "u_combiner._1758_", "u_combiner._1759_", "u_combiner._1760_",
  "u_combiner._1761_", "u_combiner._1762_", "u_combiner._1763_", "u_combiner._1764_", "u_combiner._1765_",
  "u_combiner._1766_", "u_combiner._1767_", "u_combiner._1768_", "u_combiner._1769_", "u_combiner._1770_",
  "u_combiner._1771_", "u_combiner._1772_", "u_combiner._1773_", "u_combiner._1774_", "u_combiner._1775_",
  "u_combiner._1776_", "u_combiner._1777_", "u_combiner._1778_", "u_combiner._1779_", "u_combiner._1780_",
  "u_combiner._1781_", "u_combiner._1782_", "u_combiner._1783_", "u_combiner._1784_", "u_combiner._1785_",
  "u_combiner._1786_", "u_combiner._1787_", "u_combiner._1788_", "u_combiner._1789_", "u_combiner._1790_",
  "u_combiner._1791_", "u_combiner._1792_", "u_combiner._1793_", "u_combiner._1794_", "u_combiner._1795_",
  "u_combiner._1796_", "u_combiner._1797_", "u_combiner._1798_", "u_combiner._1799_", "u_combiner._1800_",
  "u_combiner._1801_", "u_combiner._1802_", "u_combiner._1803_", "u_combiner._1804_", "u_combiner._1805_",
  "u_combiner._1806_", "u_combiner._1807_", "u_combiner._1808_", "u_combiner._1809_", "u_combiner._1810_",
  "u_combiner._1811_", "u_combiner._1812_", "u_combiner._1813_", "u_combiner._1814_", "u_combiner._1815_",
  "u_combiner._1816_", "u_combiner._1817_", "u_combiner._1819_", "u_combiner._1820_", "u_combiner._1821_",
  "u_combiner._1823_", "u_combiner._1824_", "u_combiner._1825_", "u_combiner._1826_", "u_combiner._1827_",
  "u_combiner._1828_", "u_combiner._1829_", "u_combiner._1830_", "u_combiner._1831_", "u_combiner._1832_",
  "u_combiner._1833_", "u_combiner._1834_", "u_combiner._1835_", "u_combiner._1836_", "u_combiner._1837_",
  "u_combiner._1838_", "u_combiner._1839_", "u_combiner._1841_", "u_combiner._1842_", "u_combiner._1843_",
  "u_combiner._1844_", "u_combiner._1845_", "u_combiner._1846_", "u_combiner._1847_", "u_combiner._1848_",
  "u_combiner._1849_", "u_combiner._1850_", "u_combiner._1851_", "u_combiner._1852_", "u_combiner._1853_",
  "u_combiner._1854_", "u_combiner._1855_", "u_combiner._1856_", "u_combiner._1857_", "u_combiner._1858_",
  "u_combiner._1859_", "u_combiner._1860_", "u_combiner._1861_", "u_combiner._1862_", "u_combiner._1863_",
  "u_combiner._1864_", "u_combiner._1865_", "u_combiner._1866_", "u_combiner._1867_", "u_combiner._1868_",
  "u_combiner._1869_", "u_combiner._1870_", "u_combiner._1871_", "u_combiner._1872_", "u_combiner._1873_",
  "u_combiner._1874_", "u_combiner._1875_", "u_combiner._1876_", "u_combiner._1881_", "u_combiner._1882_",
  "u_combiner._1883_", "u_combiner._1884_", "u_combiner._1885_", "u_combiner._1886_", "u_combiner._1887_",
  "u_combiner._1888_", "u_combiner._1889_", "u_combiner._1890_", "u_combiner._1891_", "u_combiner._1892_",
  "u_combiner._1893_", "u_combiner._1894_", "u_combiner._1895_", "u_combiner._1896_", "u_combiner._1897_",
  "u_combiner._1898_", "u_combiner._1899_", "u_combiner._1900_", "u_combiner._1901_", "u_combiner._1902_",
  "u_combiner._1903_", "u_combiner._1904_", "u_combiner._1905_", "u_combiner._1906_", "u_combiner._1907_",
  "u_combiner._1908_", "u_combiner._1909_", "u_combiner._1910_", "u_combiner._1911_", "u_combiner._1912_",
  "u_combiner._1913_", "u_combiner._1914_", "u_combiner._1915_", "u_combiner._1916_", "u_combiner._1917_",
  "u_combiner._1918_", "u_combiner._1919_", "u_combiner._1920_", "u_combiner._1921_", "u_combiner._1922_",
  "u_combiner._1923_", "u_combiner._1924_", "u_combiner._1925_", "u_combiner._1926_", "u_combiner._1927_",
  "u_combiner._1928_", "u_combiner._1929_", "u_combiner._1930_", "u_combiner._1931_", "u_combiner._1932_",
  "u_combiner._1933_", "u_combiner._1934_", "u_combiner._1935_", "u_combiner._1936_", "u_combiner._1937_",
  "u_combiner._1938_", "u_combiner._1939_", "u_combiner._1940_", "u_combiner._1941_", "u_combiner._1942_",
  "u_combiner._1943_", "u_combiner._1944_", "u_combiner._1945_", "u_combiner._1946_", "u_combiner._1947_",
  "u_combiner._1948_", "u_combiner._1949_", "u_combiner._1950_", "u_combiner._1951_", "u_combiner._1952_",
  "u_combiner._1953_", "u_combiner._1954_", "u_combiner._1955_", "u_combiner._1956_", "u_combiner._1957_",
  "u_combiner._1958_", "u_combiner._1959_", "u_combiner._1960_", "u_combiner._1961_", "u_combiner._1962_",
  "u_combiner._1963_", "u_combiner._1964_", "u_combiner._1965_", "u_combiner._1966_", "u_combiner._1967_",
  "u_combiner._1968_", "u_combiner._1969_", "u_combiner._1970_", "u_combiner._1971_", "u_combiner._1972_",
  "u_combiner._1973_", "u_combiner._1974_", "u_combiner._1975_", "u_combiner._1976_", "u_combiner._1977_",
  "u_combiner._1978_", "u_combiner._1979_", "u_combiner._1980_", "u_combiner._1981_", "u_combiner._1982_",
  "u_combiner._1983_", "u_combiner._1986_", "u_combiner._1987_", "u_combiner._1988_", "u_combiner._1990_",
  "u_combiner._1991_", "u_combiner._1992_", "u_combiner._1993_", "u_combiner._1994_", "u_combiner._1995_",
  "u_combiner._1996_", "u_combiner._1997_", "u_combiner._1998_", "u_combiner._1999_", "u_combiner._2000_",
  "u_combiner._2001_", "u_combiner._2002_", "u_combiner._2003_", "u_combiner._2004_", "u_combiner._2005_",
  "u_combiner._2006_", "u_combiner._2007_", "u_combiner._2008_", "u_combiner._2012_", "u_combiner._2013_",
  "u_combiner._2014_", "u_combiner._2015_", "u_combiner._2016_", "u_combiner._2017_", "u_combiner._2018_",
  "u_combiner._2019_", "u_combiner._2020_", "u_combiner._2021_", "u_combiner._2022_", "u_combiner._2023_",
  "u_combiner._2024_", "u_combiner._2025_", "u_combiner._2026_", "u_combiner._2027_", "u_combiner._2028_",
  "u_combiner._2029_", "u_combiner._2030_", "u_combiner._2033_", "u_combiner._2034_", "u_combiner._2035_",
  "u_combiner._2036_", "u_combiner._2037_", "u_combiner._2038_", "u_combiner._2039_", "u_combiner._2040_",
  "u_combiner._2041_", "u_combiner._2042_", "u_combiner._2043_", "u_combiner._2044_", "u_combiner._2045_",
  "u_combiner._2046_", "u_combiner._2047_", "u_combiner._2048_", "u_combiner._2049_", "u_combiner._2050_",
  "u_combiner._2051_", "u_combiner._2052_", "u_combiner._2053_", "u_combiner._2054_", "u_combiner._2055_",
  "u_combiner._2056_", "u_combiner._2057_", "u_combiner._2058_", "u_combiner._2060_", "u_combiner._2061_",
  "u_combiner._2062_", "u_combiner._2063_", "u_combiner._2064_", "u_combiner._2065_", "u_combiner._2066_",
  "u_combiner._2067_", "u_combiner._2068_", "u_combiner._2069_", "u_combiner._2070_", "u_combiner._2071_",
  "u_combiner._2072_", "u_combiner._2073_", "u_combiner._2074_", "u_combiner._2075_", "u_combiner._2076_",
  "u_combiner._2077_", "u_combiner._2078_", "u_combiner._2079_", "u_combiner._2080_", "u_combiner._2081_",
  "u_combiner._2082_", "u_combiner._2083_", "u_combiner._2084_", "u_combiner._2085_", "u_combiner._2086_",
  "u_combiner._2087_", "u_combiner._2088_", "u_combiner._2089_", "u_combiner._2090_", "u_combiner._2091_",
  "u_combiner._2092_", "u_combiner._2093_", "u_combiner._2094_", "u_combiner._2095_", "u_combiner._2096_",
  "u_combiner._2097_", "u_combiner._2098_", "u_combiner._2099_", "u_combiner._2100_", "u_combiner._2101_",
  "u_combiner._2102_", "u_combiner._2103_", "u_combiner._2104_", "u_combiner._2105_", "u_combiner._2106_",
  "u_combiner._2107_", "u_combiner._2108_", "u_combiner._2109_", "u_combiner._2110_", "u_combiner._2111_",
  "u_combiner._2112_", "u_combiner._2113_", "u_combiner._2114_", "u_combiner._2115_", "u_combiner._2116_",
  "u_combiner._2117_", "u_combiner._2118_", "u_combiner._2119_", "u_combiner._2120_", "u_combiner._2121_",
  "u_combiner._2122_", "u_combiner._2123_", "u_combiner._2124_", "u_combiner._2125_", "u_combiner._2126_",
  "u_combiner._2127_", "u_combiner._2128_", "u_combiner._2129_", "u_combiner._2130_", "u_combiner._2131_",
  "u_combiner._2132_", "u_combiner._2133_", "u_combiner._2134_", "u_combiner._2135_", "u_combiner._2136_",
  "u_combiner._2137_", "u_combiner._2138_", "u_combiner._2139_", "u_combiner._2140_", "u_combiner._2141_",
  "u_combiner._2142_", "u_combiner._2143_", "u_combiner._2144_", "u_combiner._2145_", "u_combiner._2146_",
  "u_combiner._2147_", "u_combiner._2148_", "u_combiner._2149_", "u_combiner._2150_", "u_combiner._2151_",
  "u_combiner._2152_", "u_combiner._2153_", "u_combiner._2154_", "u_combiner._2155_", "u_combiner._2156_",
  "u_combiner._2157_", "u_combiner._2158_", "u_combiner._2159_", "u_combiner._2160_", "u_combiner._2161_",
  "u_combiner._2162_", "u_combiner._2163_", "u_combiner._2164_", "u_combiner._2165_", "u_combiner._2166_",
  "u_combiner._2167_", "u_combiner._2168_", "u_combiner._2169_", "u_combiner._2170_", "u_combiner._2171_",
  "u_combiner._2172_", "u_combiner._2173_", "u_combiner._2174_", "u_combiner._2175_", "u_combiner._2176_",
  "u_combiner._2177_", "u_combiner._2178_", "u_combiner._2179_", "u_combiner._2180_", "u_combiner._2181_",
  "u_combiner._2182_", "u_combiner._2183_", "u_combiner._2184_", "u_combiner._2185_", "u_combiner._2186_",
  "u_combiner._2187_", "u_combiner._2188_", "u_combiner._2189_", "u_combiner._2190_", "u_combiner._2191_",
  "u_combiner._2192_", "u_combiner._2193_", "u_combiner._2194_", "u_combiner._2195_", "u_combiner._2196_",
  "u_combiner._2197_", "u_combiner._2198_", "u_combiner._2199_", "u_combiner._2200_", "u_combiner._2201_",
  "u_combiner._2202_", "u_combiner._2203_", "u_combiner._2204_", "u_combiner._2205_", "u_combiner._2206_",
  "u_combiner._2207_", "u_combiner._2208_", "u_combiner._2209_", "u_combiner._2210_", "u_combiner._2211_",
  "u_combiner._2212_", "u_combiner._2213_", "u_combiner._2214_", "u_combiner._2215_", "u_combiner._2216_",
  "u_combiner._2217_", "u_combiner._2218_", "u_combiner._2220_", "u_combiner._2221_", "u_combiner._2222_",
  "u_combiner._2223_", "u_combiner._2225_", "u_combiner._2226_", "u_combiner._2227_", "u_combiner._2228_",
  "u_combiner._2229_", "u_combiner._2230_", "u_combiner._2231_", "u_combiner._2232_", "u_combiner._2233_",
  "u_combiner._2234_", "u_combiner._2235_", "u_combiner._2236_", "u_combiner._2237_", "u_combiner._2238_",
  "u_combiner._2239_", "u_combiner._2240_", "u_combiner._2241_", "u_combiner._2242_", "u_combiner._2243_",
  "u_combiner._2244_", "u_combiner._2245_", "u_combiner._2247_", "u_combiner._2248_", "u_combiner._2249_",
  "u_combiner._2250_", "u_combiner._2251_", "u_combiner._2252_", "u_combiner._2253_", "u_combiner._2254_",
  "u_combiner._2255_", "u_combiner._2256_", "u_combiner._2257_", "u_combiner._2258_", "u_combiner._2259_",
  "u_combiner._2260_", "u_combiner._2261_", "u_combiner._2262_", "u_combiner._2263_", "u_combiner._2264_",
  "u_combiner._2265_", "u_combiner._2266_", "u_combiner._2267_", "u_combiner._2268_", "u_combiner._2655_",
  "u_combiner._2656_", "u_combiner._2657_", "u_combiner._2658_", "u_combiner._2665_", "u_combiner._2666_",
  "u_combiner._2667_", "u_combiner._2668_", "u_combiner._2669_", "u_combiner._2670_", "u_combiner.fanout3010",
  "u_combiner.fanout3011", "u_combiner.fanout3012", "u_combiner.fanout3013", "u_combiner.fanout3014", "u_combiner.fanout3015",
  "u_combiner.fanout3016", "u_combiner.fanout3032", "u_combiner.fanout3033", "u_combiner.fanout3034", "u_combiner.fanout3467",
  "u_combiner.fanout3468", "u_combiner.fanout3469", "u_combiner.fanout3470", "u_combiner.fanout3471", "u_combiner.fanout3476",
  "u_combiner.fanout4250", "u_combiner.fanout4251", "u_combiner.fanout4252", "u_combiner.fanout4253", "u_combiner.fanout4582",
  "u_combiner.fanout4583", "u_combiner.fanout4584", "u_combiner.fanout4585", "u_combiner.fanout4586", "u_combiner.fanout4587",
  "u_combiner.fanout4588", "u_combiner.fanout4589", "u_combiner.fanout4590", "u_combiner.fanout4592", "u_combiner.fanout4593",
  "u_combiner.fanout4594", "u_combiner.fanout4595", "u_combiner.fanout4596", "u_regfile._5130_", "u_regfile._5131_",
  "u_regfile._5132_", "u_regfile._5133_", "u_regfile._5134_", "u_regfile._5135_", "u_regfile._5137_",
  "u_regfile._5138_", "u_regfile._5139_", "u_regfile._5140_", "u_regfile._5141_", "u_regfile._5142_",
  "u_regfile._5143_", "u_regfile._5144_", "u_regfile._5145_", "u_regfile._5147_", "u_regfile._5149_",
  "u_regfile._5152_", "u_regfile._5153_", "u_regfile._5154_", "u_regfile._5155_", "u_regfile._5157_",
  "u_regfile._5159_", "u_regfile._5160_", "u_regfile._5163_", "u_regfile._5166_", "u_regfile._5167_",
  "u_regfile._5169_", "u_regfile._5170_", "u_regfile._5171_", "u_regfile._5172_", "u_regfile._5173_",
  "u_regfile._5174_", "u_regfile._5175_", "u_regfile._5176_", "u_regfile._5178_", "u_regfile._5179_",
  "u_regfile._5180_", "u_regfile._5181_", "u_regfile._5182_", "u_regfile._5183_", "u_regfile._5184_",
  "u_regfile._5185_", "u_regfile._5186_", "u_regfile._5187_", "u_regfile._5188_", "u_regfile._5189_",
  "u_regfile._5191_", "u_regfile._5193_", "u_regfile._5194_", "u_regfile._5195_",
]

# The ECO's own targets, from the patch's count ahead of it: make eco-cones
# counts N = 1,319 cells (1,303 in the copied cones, 8 flops, 8 ties). Taps,
# scan hops, repair buffers and diodes may add a quarter again; the removed
# cones can't be larger than the new ones; no release cell moves or changes
# size; and each new cell touches at most three nets that are routed again.
[[goal]]
figure = "cells_added"
max = 1650

[[goal]]
figure = "cells_removed"
max = 1319

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3957

# Release 1.0's margins held: its worst setup path (+0.055 ns, the read-back
# of CONTROL) and the 20 ps of hold kept in every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.055

[[goal]]
figure = "hold_slack_ns"
min = 0.020

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "mcc_channel"
lef = "$channel/mcc_channel.lef"
lib = { slow = "$channel/mcc_channel_slow.lib", typical = "$channel/mcc_channel_typ.lib", fast = "$channel/mcc_channel_fast.lib" }
gds = "$channel/6_final.gds"
report = "$channel_report"

[[mode]]
name = "func"
sdc = ["constraints/mcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcc_top.shift.sdc"]

# The scan ports stay timed in func, quiet, against clk_core
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the functional ports are timed against scan_clk like the scan ports
[[timing.port]]
name = ["in_*", "tref_pulse", "s_axil_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so synthesis leaves the top's four scan_out bits tied low and their scan_in bits unread"

# Both reset pins are asynchronous and enter two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, asserted and released through reset_sync in their own clock"

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

# AXI4-Lite, as the interface specification gives it
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words on word addresses; the byte offset bits are ignored"

# Supply feed: the chip's TopMetal2 grid meets each strap only at the west and
# east edges, because the block obstructs TopMetal2 over its outline. The
# drop is taken from those 2 um strap ends, not from the whole strap.
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 85.66], ["TopMetal2", 2969.72, 85.66], ["TopMetal2", 1.00, 161.26],
  ["TopMetal2", 2969.72, 161.26], ["TopMetal2", 1.00, 236.86], ["TopMetal2", 2969.72, 236.86],
  ["TopMetal2", 1.00, 312.46], ["TopMetal2", 2969.72, 312.46], ["TopMetal2", 1.00, 388.06],
  ["TopMetal2", 2969.72, 388.06], ["TopMetal2", 1.00, 463.66], ["TopMetal2", 2969.72, 463.66],
  ["TopMetal2", 1.00, 539.26], ["TopMetal2", 2969.72, 539.26], ["TopMetal2", 1.00, 614.86],
  ["TopMetal2", 2969.72, 614.86], ["TopMetal2", 1.00, 690.46], ["TopMetal2", 2969.72, 690.46],
  ["TopMetal2", 1.00, 766.06], ["TopMetal2", 2969.72, 766.06], ["TopMetal2", 1.00, 841.66],
  ["TopMetal2", 2969.72, 841.66], ["TopMetal2", 1.00, 917.26], ["TopMetal2", 2969.72, 917.26],
  ["TopMetal2", 1.00, 992.86], ["TopMetal2", 2969.72, 992.86], ["TopMetal2", 1.00, 1068.46],
  ["TopMetal2", 2969.72, 1068.46], ["TopMetal2", 1.00, 1144.06], ["TopMetal2", 2969.72, 1144.06],
  ["TopMetal2", 1.00, 1219.66], ["TopMetal2", 2969.72, 1219.66], ["TopMetal2", 1.00, 1295.26],
  ["TopMetal2", 2969.72, 1295.26], ["TopMetal2", 1.00, 1370.86], ["TopMetal2", 2969.72, 1370.86],
  ["TopMetal2", 1.00, 1446.46], ["TopMetal2", 2969.72, 1446.46], ["TopMetal2", 1.00, 1522.06],
  ["TopMetal2", 2969.72, 1522.06], ["TopMetal2", 1.00, 1597.66], ["TopMetal2", 2969.72, 1597.66],
  ["TopMetal2", 1.00, 1673.26], ["TopMetal2", 2969.72, 1673.26], ["TopMetal2", 1.00, 1748.86],
  ["TopMetal2", 2969.72, 1748.86], ["TopMetal2", 1.00, 1824.46], ["TopMetal2", 2969.72, 1824.46],
  ["TopMetal2", 1.00, 1900.06], ["TopMetal2", 2969.72, 1900.06],
]
sources.VSS = [
  ["TopMetal2", 1.00, 75.66], ["TopMetal2", 2969.72, 75.66], ["TopMetal2", 1.00, 151.26],
  ["TopMetal2", 2969.72, 151.26], ["TopMetal2", 1.00, 226.86], ["TopMetal2", 2969.72, 226.86],
  ["TopMetal2", 1.00, 302.46], ["TopMetal2", 2969.72, 302.46], ["TopMetal2", 1.00, 378.06],
  ["TopMetal2", 2969.72, 378.06], ["TopMetal2", 1.00, 453.66], ["TopMetal2", 2969.72, 453.66],
  ["TopMetal2", 1.00, 529.26], ["TopMetal2", 2969.72, 529.26], ["TopMetal2", 1.00, 604.86],
  ["TopMetal2", 2969.72, 604.86], ["TopMetal2", 1.00, 680.46], ["TopMetal2", 2969.72, 680.46],
  ["TopMetal2", 1.00, 756.06], ["TopMetal2", 2969.72, 756.06], ["TopMetal2", 1.00, 831.66],
  ["TopMetal2", 2969.72, 831.66], ["TopMetal2", 1.00, 907.26], ["TopMetal2", 2969.72, 907.26],
  ["TopMetal2", 1.00, 982.86], ["TopMetal2", 2969.72, 982.86], ["TopMetal2", 1.00, 1058.46],
  ["TopMetal2", 2969.72, 1058.46], ["TopMetal2", 1.00, 1134.06], ["TopMetal2", 2969.72, 1134.06],
  ["TopMetal2", 1.00, 1209.66], ["TopMetal2", 2969.72, 1209.66], ["TopMetal2", 1.00, 1285.26],
  ["TopMetal2", 2969.72, 1285.26], ["TopMetal2", 1.00, 1360.86], ["TopMetal2", 2969.72, 1360.86],
  ["TopMetal2", 1.00, 1436.46], ["TopMetal2", 2969.72, 1436.46], ["TopMetal2", 1.00, 1512.06],
  ["TopMetal2", 2969.72, 1512.06], ["TopMetal2", 1.00, 1587.66], ["TopMetal2", 2969.72, 1587.66],
  ["TopMetal2", 1.00, 1663.26], ["TopMetal2", 2969.72, 1663.26], ["TopMetal2", 1.00, 1738.86],
  ["TopMetal2", 2969.72, 1738.86], ["TopMetal2", 1.00, 1814.46], ["TopMetal2", 2969.72, 1814.46],
  ["TopMetal2", 1.00, 1890.06], ["TopMetal2", 2969.72, 1890.06],
]
